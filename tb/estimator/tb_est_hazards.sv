// Planted RAM hazards of the capture and the smoothing, each of which an assertion must refuse.
module tb_est_hazards;
  import darter_pkg::*;

  logic clk = 0, rst = 1;
  string plant = "none";

  always #5 clk = !clk;

  function automatic logic [10:0] bit_reverse(input logic [10:0] n);
    for (int b = 0; b < 11; b++) bit_reverse[b] = n[10 - b];
  endfunction

  function automatic logic is_used(input logic [10:0] n);
    return n != 0 && (n <= 11'd768 || n >= 11'd1280);
  endfunction

  // CAPTURE
  logic        bin_valid = 0, bin_first = 0, bin_last = 0;
  logic [10:0] bin_index = '0;
  logic signed [17:0] bin_i = '0, bin_q = '0;
  logic        rd_smooth = 0;
  logic [10:0] rd_addr = '0, prbs_addr;
  logic [35:0] rd_data;
  logic        done, done_training;
  logic [7:0]  done_seq;
  logic [2:0]  done_shift;

  est_capture capture (
    .clk, .rst, .bin_valid, .bin_first, .bin_last, .bin_index, .bin_i, .bin_q,
    .bin_tag('{sector: 2'd0, seq: 8'd1}), .prbs_addr, .prbs_sign(2'b00),
    .rd_smooth, .rd_addr, .rd_data, .done, .done_seq, .done_training, .done_shift
  );

  // One symbol in the engine's bit-reversed order. With clash set, the
  // smoothing read of bin k takes the address of bin k - 3, which the
  // capture writes on that cycle.
  task automatic drive_symbol(input bit clash);
    logic [10:0] sent [2048];
    bit          planted = 0;
    for (int k = 0; k < 2048; k++) begin
      sent[k] = bit_reverse(11'(k));
      bin_valid <= 1;
      bin_first <= k == 0;
      bin_last  <= k == 2047;
      bin_index <= sent[k];
      bin_i     <= 18'($urandom_range(0, 8000)) - 18'sd4000;
      bin_q     <= 18'($urandom_range(0, 8000)) - 18'sd4000;
      rd_smooth <= 0;
      if (clash && !planted && k >= 100 && is_used(sent[k - 3])) begin
        rd_smooth <= 1;
        rd_addr   <= sent[k - 3];
        planted   = 1;
      end
      @(posedge clk);
    end
    bin_valid <= 0;
    bin_first <= 0;
    bin_last  <= 0;
    rd_smooth <= 0;
  endtask

  // SMOOTHING
  logic        start_t1 = 0, start_t2 = 0;
  logic [1:0]  ls_smooth;
  logic [10:0] ls_addr, est_addr, est_raddr;
  logic        est_req, est_we, est_re, est_done;
  logic [107:0] est_wdata;

  est_smooth smooth (
    .clk, .rst, .start_t1, .start_t2, .start_shift(6'd9),
    .ls_smooth, .ls_addr, .ls_data0({18'sd3000, -18'sd1200}), .ls_data1({-18'sd700, 18'sd2500}),
    .est_req, .est_gnt(1'b1), .est_addr, .est_we, .est_wdata, .est_re, .est_raddr,
    .est_rdata(108'd0), .est_done
  );

  initial begin
    void'($value$plusargs("plant=%s", plant));
    repeat (3) @(posedge clk);
    rst <= 0;
    repeat (3) @(posedge clk);

    // CAPTURE PLANT
    if (plant == "capture") begin
      drive_symbol(0);
      repeat (20) @(posedge clk);
      for (int n = 0; n < 2048; n++) begin
        rd_smooth <= 1;
        rd_addr   <= 11'(n);
        @(posedge clk);
      end
      rd_smooth <= 0;
      $display("symbol and smoothing reads accepted");
      drive_symbol(1);
      repeat (10) @(posedge clk);
      $display("read of a word under write not refused");
      $finish;
    end

    // SMOOTHING PLANTS
    // A T1 and a T2 job run clean first, which takes both passes through
    // every edge and window word.
    start_t1 <= 1;
    @(posedge clk);
    start_t1 <= 0;
    repeat (20) @(posedge clk);
    start_t2 <= 1;
    @(posedge clk);
    start_t2 <= 0;
    wait (est_done);
    $display("T1 and T2 jobs accepted");
    @(posedge clk);
    start_t1 <= 1;
    @(posedge clk);
    start_t1 <= 0;

    case (plant)
      // the inverse pass stalls for one cycle among the lower band's edge bins
      "edge_gap": begin
        wait (smooth.state == 3'd2 && smooth.pos == 11'd760);
        @(negedge clk);
        force smooth.pos = 11'd760;
        @(negedge clk);
        release smooth.pos;
      end
      // a forward edge read lands on the edge word being written
      "edge": begin
        wait (smooth.f4_valid && smooth.f4_edge);
        @(negedge clk);
        force smooth.o2_valid = 1'b1;
        force smooth.o2_edge = 1'b1;
        force smooth.edge_raddr = smooth.edge_waddr;
        @(negedge clk);
        release smooth.o2_valid;
        release smooth.o2_edge;
        release smooth.edge_raddr;
      end
      // a forward window read lands on the tap that the inverse output writes
      "window": begin
        wait (smooth.out_current && smooth.out_inverse && smooth.out_index < 11'd384);
        @(negedge clk);
        force smooth.w1_valid = 1'b1;
        force smooth.w1_inside = 1'b1;
        force smooth.w1_addr = {smooth.out_user[0], smooth.out_index[8:0]};
        @(negedge clk);
        release smooth.w1_valid;
        release smooth.w1_inside;
        release smooth.w1_addr;
      end
      default: $fatal(1, "unknown plant %s", plant);
    endcase
    repeat (300) @(posedge clk);
    $display("planted %s hazard not refused", plant);
    $finish;
  end
endmodule
