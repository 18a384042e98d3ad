// A modulation change with a main bin in flight, which the slicer copy's assertion must refuse.
module tb_slice_mod;
  logic clk = 0, rst = 1;
  logic issue_valid = 0;
  logic [1:0] modulation = 2'd3;
  logic [1:0] phase;
  logic [10:0] read_used, h_read_used, w_read_used, noise_read_used, h_waddr, w_waddr, noise_waddr;
  logic h_we, w_we, noise_we, out_valid, out_last, out_clip, w_clamp, noise_valid, busy;
  logic [107:0] h_wdata, w_wdata;
  logic [25:0] noise_wdata;
  logic [47:0] out_data, noise_data;
  logic signed [47:0] sum_re, sum_im, slope_re, slope_im;

  always #5 clk = !clk;

  trk_datapath dut (
    .clk, .rst, .phase,
    .issue_valid, .issue_mode(2'd0), .issue_used(11'd0), .issue_code(3'd0), .issue_odd(1'b0),
    .issue_theta(24'd0), .modulation, .read_used, .h_read_used, .w_read_used, .noise_read_used,
    .y0_word(36'd0), .y1_word(36'd0), .h_word(108'd0), .w_word(108'd0), .noise_word(26'd0),
    .h_we, .h_waddr, .h_wdata, .w_we, .w_waddr, .w_wdata, .noise_we, .noise_waddr, .noise_wdata,
    .out_valid, .out_last, .out_data, .out_clip, .w_clamp, .noise_valid, .noise_data,
    .fit_clear(1'b0), .sum_re, .sum_im, .slope_re, .slope_im, .busy
  );

  initial begin
    repeat (3) @(posedge clk);
    rst <= 0;
    // a change with the pipeline empty is accepted
    repeat (8) @(posedge clk);
    modulation <= 2'd1;
    repeat (8) @(posedge clk);
    $display("change with an empty pipeline accepted");
    // main bins in flight
    issue_valid <= 1;
    repeat (12) @(posedge clk);
    issue_valid <= 0;
    repeat (4) @(posedge clk);
    modulation <= 2'd2;
    repeat (8) @(posedge clk);
    $display("change with a main bin in flight not refused");
    $finish;
  end
endmodule
