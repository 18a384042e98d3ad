// Stimulus-file bench for one fft_twiddle block.
module tb_twiddle #(
  parameter int SIZE     = 8,
  parameter int WIDTH    = 18,
  parameter bit REGISTER = 1'b0
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_early, out_early, out_valid;
  logic signed [WIDTH-1:0] in_i, in_q, out_i, out_q, next_i, next_q;

  fft_twiddle #(.SIZE(SIZE), .WIDTH(WIDTH), .SATURATE(1'b1), .REGISTER(REGISTER)) dut (.*);

  // the sample follows its early valid by one cycle
  always @(posedge clk) begin
    in_i      <= next_i;
    in_q      <= next_q;
    out_valid <= out_early;
  end

  always #5 clk = ~clk;

  int    stim, resp, code, v, si, sq;
  string stim_name, resp_name;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("resp=%s", resp_name))
      $fatal(1, "need +stim= and +resp=");
    stim = $fopen(stim_name, "r");
    resp = $fopen(resp_name, "w");
    if (stim == 0 || resp == 0)
      $fatal(1, "cannot open stimulus or response file");
    {in_early, next_i, next_q, out_valid} = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    while (!$feof(stim)) begin
      code = $fscanf(stim, "%d %d %d\n", v, si, sq);
      if (code != 3)
        break;
      in_early <= v[0];
      next_i   <= si[WIDTH-1:0];
      next_q   <= sq[WIDTH-1:0];
      @(posedge clk);
    end
    in_early <= 1'b0;
    repeat (20) @(posedge clk);
    $fclose(resp);
    $finish;
  end

  always @(posedge clk)
    if (out_valid)
      $fdisplay(resp, "%0d %0d", out_i, out_q);

endmodule
