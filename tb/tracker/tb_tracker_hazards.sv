// Planted faults, each of which an assertion or a check of the tracker bench must refuse.
`timescale 1ns / 1ps

module tb_tracker_hazards;
  string plant = "none";

  tb_tracker bench ();

  logic [107:0] planted_word;
  logic [10:0]  planted_address;
  logic [10:0]  last_w_address;

  always @(posedge bench.clk)
    if (bench.dut.w_store.we) last_w_address <= bench.dut.w_store.waddr;

  // Plants after a reset are made on the first sector or unit reset that
  // cuts an inversion pass once it has written W, and only after the reset
  // has ended.
  logic [10:0] held_count;
  int          cuts_before;

  task automatic after_cut();
    forever begin
      @(negedge bench.clk);
      if (!bench.sector_rst && !bench.rst) begin
        held_count  = bench.dut.datapath.tap_used[1];
        cuts_before = bench.w_cuts;
      end else if (bench.w_cuts > cuts_before && held_count != 0) begin
        break;
      end
    end
    do @(negedge bench.clk); while (bench.sector_rst || bench.rst);
    $display("plant at %0t, X35 counter %0d at the reset", $time, held_count);
  endtask

  // Plants on W are made on a write well into the first inversion pass.
  task automatic inversion_write();
    do @(negedge bench.clk);
    while (!(bench.w_open && bench.w_writes >= 700 && bench.dut.w_store.we));
    $display("plant at %0t", $time);
  endtask

  // A write of the word under read is forced on the cycle of the read whose
  // word the bin of the named stage takes two cycles later.
  task automatic clash_on(input int stage);
    forever begin
      @(negedge bench.clk);
      if (bench.dut.datapath.phase == 2'd1 && bench.dut.datapath.meta[stage].valid
          && bench.dut.datapath.meta[stage].mode != 2'd2)
        break;
    end
    $display("plant at %0t", $time);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    case (plant)
      "symbol": begin
        clash_on(0);
        force bench.dut.sym0_store.we = 1'b1;
        force bench.dut.sym0_store.waddr = bench.dut.sym0_store.raddr;
      end
      "h": begin
        clash_on(8);
        force bench.dut.h_store.we = 1'b1;
        force bench.dut.h_store.waddr = bench.dut.h_store.raddr;
      end
      "w": begin
        clash_on(3);
        force bench.dut.w_store.we = 1'b1;
        force bench.dut.w_store.waddr = bench.dut.w_store.raddr;
      end
      // the estimator's read-modify-write reads the word it writes
      "estimator": begin
        do @(negedge bench.clk); while (!(bench.est_re && bench.est_gnt));
        $display("plant at %0t", $time);
        force bench.est_addr = bench.est_raddr;
      end
      // an estimator read before any grant
      "grant": begin
        wait (!bench.rst);
        repeat (50) @(negedge bench.clk);
        $display("plant at %0t", $time);
        force bench.est_re = 1'b1;
      end
      "w_word": begin
        inversion_write();
        planted_word = bench.dut.w_store.wdata ^ (108'd1 << 40);
        force bench.dut.w_store.wdata = planted_word;
      end
      "w_address": begin
        inversion_write();
        planted_address = last_w_address;
        force bench.dut.w_store.waddr = planted_address;
      end
      // the clamp of the odd or the even bin of a pair kept from the status bit
      "clamp_odd", "clamp_even": begin
        bit shown = 0;
        forever begin
          @(negedge bench.clk);
          if (bench.dut.datapath.pair_pass
              && bench.dut.datapath.store_phase == (plant == "clamp_odd" ? 2'd3 : 2'd2)) begin
            if (!shown && bench.dut.datapath.w_we
                && (plant == "clamp_odd" ? bench.dut.datapath.clamp_odd_35 : bench.dut.datapath.clamp_35)) begin
              $display("plant at %0t, clamp of bin %0d kept from the status bit", $time,
                       bench.dut.datapath.w_waddr);
              shown = 1;
            end
            force bench.dut.w_clamp_pulse = 1'b0;
          end else begin
            release bench.dut.w_clamp_pulse;
          end
        end
      end
      // the clipped flag cleared by an inversion pass
      "clip_cleared": begin
        do @(negedge bench.clk);
        while (!(bench.dut.pass.name() == "RESTART" && bench.dut.new_h && bench.dut.clip_flag));
        $display("plant at %0t, clipped flag cleared by the inversion pass", $time);
        bench.dut.clip_flag = 1'b0;
      end
      // W left valid by the reset
      "cut_w_valid": begin
        after_cut();
        bench.dut.w_valid = 1'b1;
      end
      // a W write after the reset
      "cut_write": begin
        after_cut();
        force bench.dut.w_store.we = 1'b1;
      end
      // the W address counter of X35 kept through the reset
      "cut_counter": begin
        after_cut();
        bench.dut.datapath.tap_used[1] = held_count;
      end
      // rst left out of the unit's reset once power-up is over
      "rst_dropped": begin
        do @(negedge bench.clk); while (bench.rst);
        $display("plant at %0t, rst left out of the unit reset", $time);
        force bench.dut.unit_rst = bench.sector_rst;
      end
      // the grant raised while the unit reset is high
      "reset_grant": begin
        do @(negedge bench.clk); while (bench.rst);
        do @(negedge bench.clk); while (!bench.rst);
        $display("plant at %0t", $time);
        force bench.dut.est_gnt = 1'b1;
        repeat (2) @(negedge bench.clk);
        release bench.dut.est_gnt;
      end
      default: $fatal(1, "unknown plant %s", plant);
    endcase
    @(negedge bench.clk);
    release bench.dut.sym0_store.we;
    release bench.dut.sym0_store.waddr;
    release bench.dut.h_store.we;
    release bench.dut.h_store.waddr;
    release bench.dut.w_store.we;
    release bench.dut.w_store.waddr;
    release bench.dut.w_store.wdata;
    release bench.est_re;
    release bench.est_addr;
  end
endmodule
