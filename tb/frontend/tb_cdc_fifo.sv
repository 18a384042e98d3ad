// Testbench of cdc_fifo: one-sided resets in traffic, first-cycle access, stopped clocks.
module tb_cdc_fifo;

  parameter int WR_HALF = 1860;            // 134.4 MHz
  parameter int RD_HALF = 2790;            // 89.6 MHz
  parameter int SEED    = 1;

  localparam int W = 32;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_clk_on = 1, rd_clk_on = 1;
  logic wr_rst_raw = 1, rd_rst_raw = 1;
  logic wr_rst, rd_rst;
  logic wr_valid, wr_ready, rd_valid, rd_ready;
  logic [W-1:0] wr_data, rd_data;

  always #(WR_HALF) if (wr_clk_on) wr_clk = ~wr_clk;
  always #(RD_HALF) if (rd_clk_on) rd_clk = ~rd_clk;

  reset_sync u_wr_rs (.clk(wr_clk), .rst_in(wr_rst_raw), .rst_out(wr_rst));
  reset_sync u_rd_rs (.clk(rd_clk), .rst_in(rd_rst_raw), .rst_out(rd_rst));

  cdc_fifo #(.WIDTH(W), .DEPTH_LOG2(4)) dut (.*);

  // WRITER
  int unsigned seq = 0;                    // next sequence number to offer
  int unsigned accepted = 0, refused = 0;
  longint last_accepted = -1;
  logic stop_writes = 0;
  int unsigned epoch_start = 0;            // first sequence number after the last writer close
  logic wr_rst_q = 1;
  int errors = 0;
  int first_cycle_checks = 0;
  logic wr_reset_seen = 0, rd_reset_seen = 0;     // unknowns are errors once reset has acted

  always @(posedge wr_clk) begin
    if (wr_rst === 1'b1) wr_reset_seen = 1;
    if (wr_reset_seen && $isunknown(wr_ready)) begin
      $display("ERROR %0t: wr_ready unknown", $time);
      errors++;
    end
    if (wr_rst && wr_ready) begin
      $display("ERROR %0t: wr_ready high in write reset", $time);
      errors++;
    end
    if (wr_rst_q && !wr_rst) begin
      first_cycle_checks++;
      if (wr_ready) begin
        $display("ERROR %0t: write accepted in the first cycle after reset", $time);
        errors++;
      end
    end
    wr_rst_q <= wr_rst;
    if (wr_valid && wr_ready) begin
      accepted++;
      last_accepted = seq;
      seq <= seq + 1;
    end else if (wr_valid) begin
      refused++;
    end
    if (!wr_ready) epoch_start <= (wr_valid && wr_ready) ? seq + 1 : seq;
    wr_valid <= !stop_writes && (($urandom % 100) < 80 || wr_rst);
  end

  // A word accepted while the writer is closed for a clear belongs to no epoch,
  // so the epoch starts at the first word accepted after the port reopens.
  logic [1:0] wr_state_q;
  always @(posedge wr_clk) wr_state_q <= dut.wr_state;

  assign wr_data = seq;

  // READER
  longint last = -1;
  int unsigned received = 0, lost = 0, clears_seen = 0;
  logic clear_since_last = 0;
  int unsigned epoch_start_rd = 0;
  logic rd_rst_q = 1;

  always @(posedge rd_clk) begin
    if (rd_rst === 1'b1) rd_reset_seen = 1;
    if (rd_reset_seen && ($isunknown(rd_valid) || (rd_valid && $isunknown(rd_data)))) begin
      $display("ERROR %0t: rd_valid or read data unknown", $time);
      errors++;
    end
    if (rd_rst && rd_valid) begin
      $display("ERROR %0t: rd_valid high in read reset", $time);
      errors++;
    end
    if (rd_rst_q && !rd_rst) begin
      first_cycle_checks++;
      if (rd_valid) begin
        $display("ERROR %0t: read offered in the first cycle after reset", $time);
        errors++;
      end
    end
    rd_rst_q <= rd_rst;
    if (rd_rst || dut.rd_flush || dut.rd_state != 2'd3) clear_since_last = 1;
    if (rd_valid && rd_ready && !rd_rst) begin
      received++;
      if (longint'(rd_data) <= last) begin
        $display("ERROR %0t: duplicated or old word %0d after %0d", $time, rd_data, last);
        errors++;
      end else if (longint'(rd_data) != last + 1) begin
        if (!clear_since_last) begin
          $display("ERROR %0t: lost %0d words without a clear", $time, longint'(rd_data) - last - 1);
          errors++;
        end else begin
          lost += rd_data - last - 1;
        end
      end
      if (clear_since_last && rd_data < epoch_start_rd) begin
        $display("ERROR %0t: stale word %0d from before the clear (epoch %0d)", $time, rd_data, epoch_start_rd);
        errors++;
      end
      last = rd_data;
      clear_since_last = 0;
    end
    rd_ready <= ($urandom % 100) < 75;
  end

  // Sample the writer's epoch when the reader reopens.
  always @(posedge rd_clk) if (dut.rd_state == 2'd2) epoch_start_rd <= epoch_start;

  // CLOSING LATENCY
  // The running side must close within 3 of its own cycles of the other
  // side's reset.
  int wr_rst_age = 0, rd_rst_age = 0;

  always @(posedge rd_clk) begin
    wr_rst_age = wr_rst ? wr_rst_age + 1 : 0;
    if (wr_rst_age > 3 && dut.rd_state == 2'd3) begin
      $display("ERROR %0t: reader still open %0d cycles into a write reset", $time, wr_rst_age);
      errors++;
    end
  end

  always @(posedge wr_clk) begin
    rd_rst_age = rd_rst ? rd_rst_age + 1 : 0;
    if (rd_rst_age > 3 && dut.wr_state == 2'd3) begin
      $display("ERROR %0t: writer still open %0d cycles into a read reset", $time, rd_rst_age);
      errors++;
    end
  end

  // CLEAR LATENCY
  // The writer must reopen within 13 Tw + 8 Tr of the later reset release.
  realtime released_at = 0;
  realtime worst_reopen = 0;
  logic both_out_q = 0;
  logic [1:0] wr_state_prev = 2'd0;

  logic both_out;
  assign both_out = !wr_rst && !rd_rst;

  always @(posedge wr_clk) begin
    if (both_out && !both_out_q) released_at = $realtime;
    both_out_q <= both_out;
    if (both_out && dut.wr_state == 2'd3 && wr_state_prev != 2'd3) begin
      if ($realtime - released_at > worst_reopen) worst_reopen = $realtime - released_at;
      if ($realtime - released_at > (26 * WR_HALF + 16 * RD_HALF)) begin
        $display("ERROR %0t: writer reopened %0t after the release, bound %0d", $time,
                 $realtime - released_at, (26 * WR_HALF + 16 * RD_HALF));
        errors++;
      end
    end
    wr_state_prev <= dut.wr_state;
  end

  // SCENARIO
  task automatic run_wr(int n);
    repeat (n) @(posedge wr_clk);
  endtask

  task automatic run_rd(int n);
    repeat (n) @(posedge rd_clk);
  endtask

  int unsigned reopen_cycles;
  int seed;
  initial begin
    seed = SEED;
    void'($urandom(seed));
    wr_valid = 0;
    rd_ready = 0;
    #20000;
    wr_rst_raw = 0;
    rd_rst_raw = 0;
    run_rd(300);

    // write reset alone in traffic
    for (int k = 0; k < 20; k++) begin
      #($urandom % 10000);
      wr_rst_raw = 1;
      #($urandom % 30000 + 100);
      wr_rst_raw = 0;
      run_rd(100 + $urandom % 200);
    end

    // read reset alone in traffic
    for (int k = 0; k < 20; k++) begin
      #($urandom % 10000);
      rd_rst_raw = 1;
      #($urandom % 30000 + 100);
      rd_rst_raw = 0;
      run_wr(100 + $urandom % 200);
    end

    // overlapping and very short resets
    for (int k = 0; k < 40; k++) begin
      #($urandom % 20000);
      if ($urandom % 2) wr_rst_raw = 1; else rd_rst_raw = 1;
      #($urandom % 8000 + 10);
      if ($urandom % 2) wr_rst_raw = 1; else rd_rst_raw = 1;
      #($urandom % 8000 + 10);
      wr_rst_raw = 0;
      #($urandom % 3000);
      rd_rst_raw = 0;
    end
    run_rd(300);

    // write clock stopped in reset, reader running
    wr_clk_on = 0;
    #7000;
    wr_rst_raw = 1;
    #200000;
    if (rd_valid || dut.rd_state == 2'd3) begin
      $display("ERROR %0t: reader still open with the write clock stopped in reset", $time);
      errors++;
    end
    wr_clk_on = 1;
    #50000;
    wr_rst_raw = 0;
    run_rd(300);

    // read clock stopped in reset, writer running
    rd_clk_on = 0;
    #5000;
    rd_rst_raw = 1;
    run_wr(200);
    if (wr_ready) begin
      $display("ERROR %0t: writer still open with the read clock stopped in reset", $time);
      errors++;
    end
    rd_clk_on = 1;
    #50000;
    rd_rst_raw = 0;

    // clear latency after release
    reopen_cycles = 0;
    while (!(dut.wr_state == 2'd3)) begin
      @(posedge wr_clk);
      reopen_cycles++;
    end
    $display("writer reopened %0d write cycles after the read reset release", reopen_cycles);
    run_rd(500);

    // drain
    stop_writes = 1;
    run_rd(100);
    if (rd_valid || last != last_accepted) begin
      $display("ERROR: end of test, last word %0d, last accepted %0d", last, last_accepted);
      errors++;
    end
    $display("accepted %0d refused %0d received %0d lost in clears %0d first-cycle checks %0d",
             accepted, refused, received, lost, first_cycle_checks);
    $display("worst reopen after release %0.1f ns, bound %0.1f ns", worst_reopen / 1000.0,
             (26 * WR_HALF + 16 * RD_HALF) / 1000.0);
    if (errors == 0 && received > 1000) begin
      $display("PASS tb_cdc_fifo");
      $finish;
    end else begin
      $display("FAIL tb_cdc_fifo: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
