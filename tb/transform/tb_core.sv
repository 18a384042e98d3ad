// Stimulus-file bench for fft_core.
module tb_core #(
  parameter int          IN_WIDTH  = 13,
  parameter int          WIDTH     = 16,
  parameter int          OUT_WIDTH = 18,
  parameter logic [10:0] SHIFTS    = 11'b000_1010_1000,
  parameter int          OUT_SHIFT = -1,
  parameter logic [10:0] LATE_WRITES = 11'b000_0000_1000
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        in_valid, in_first, in_inverse, in_error;
  logic [3:0]  in_user;
  logic signed [IN_WIDTH-1:0] in_i, in_q;
  logic        out_valid, out_first, out_last, out_inverse;
  logic [10:0] out_index;
  logic signed [OUT_WIDTH-1:0] out_i, out_q;
  logic [3:0]  out_user;

  fft_core #(
    .IN_WIDTH   (IN_WIDTH),
    .WIDTH      (WIDTH),
    .OUT_WIDTH  (OUT_WIDTH),
    .SHIFTS     (SHIFTS),
    .OUT_SHIFT  (OUT_SHIFT),
    .USER_WIDTH (4),
    .LATE_WRITES (LATE_WRITES)
  ) dut (.*);

  always #5 clk = ~clk;

  int    stim, resp, code, errors;
  int    v, f, inv, user, si, sq;
  string stim_name, resp_name;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("resp=%s", resp_name))
      $fatal(1, "need +stim= and +resp=");
    stim = $fopen(stim_name, "r");
    resp = $fopen(resp_name, "w");
    if (stim == 0 || resp == 0)
      $fatal(1, "cannot open stimulus or response file");
    {in_valid, in_first, in_inverse, in_user, in_i, in_q} = '0;
    errors = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    while (!$feof(stim)) begin
      code = $fscanf(stim, "%d %d %d %d %d %d\n", v, f, inv, user, si, sq);
      if (code != 6)
        break;
      in_valid   <= v[0];
      in_first   <= f[0];
      in_inverse <= inv[0];
      in_user    <= user[3:0];
      in_i       <= si[IN_WIDTH-1:0];
      in_q       <= sq[IN_WIDTH-1:0];
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (6000) @(posedge clk);
    $fclose(resp);
    $display("tb_core: input errors %0d", errors);
    $finish;
  end

  // first-in to first-out of the first transform
  longint cycle = 0, first_in = -1, first_out = -1;

  always @(posedge clk) begin
    cycle++;
    if (in_valid && in_first && first_in < 0)
      first_in = cycle;
    if (out_valid && out_first && first_out < 0) begin
      first_out = cycle;
      $display("tb_core: latency first sample in to first bin out %0d cycles", first_out - first_in);
    end
    if (in_error)
      errors++;
    if (out_valid)
      $fdisplay(resp, "%0d %0d %0d %0d %0d %0d %0d", out_first, out_last, out_index, out_i, out_q,
                out_inverse, out_user);
  end

endmodule
