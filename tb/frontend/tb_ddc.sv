// Testbench of ddc: samples from a file with random gaps, outputs to a file.
module tb_ddc;

  parameter string IN_FILE  = "ddc_in.hex";
  parameter string OUT_FILE = "ddc_out.txt";
  parameter int    COUNT    = 4096;

  logic clk = 0, rst = 1;
  logic in_valid = 0;
  logic signed [11:0] in_sample;
  logic out_valid;
  logic signed [11:0] out_i, out_q;
  logic [11:0] samples [COUNT];
  int fd, sent = 0, received = 0, last_out = -1, min_gap = 1000;
  int gaps = 0;                                // percent of idle input cycles

  always #5580 clk = ~clk;

  ddc dut (.*);

  initial begin
    void'($value$plusargs("gaps=%d", gaps));
    $readmemh(IN_FILE, samples);
    fd = $fopen(OUT_FILE, "w");
    repeat (5) @(posedge clk);
    rst <= 0;
    while (sent < COUNT) begin
      @(posedge clk);
      if (in_valid) sent++;
      if (sent < COUNT && ($urandom % 100) >= gaps) begin
        in_valid  <= 1;
        in_sample <= samples[sent];
      end else begin
        in_valid  <= 0;
      end
    end
    in_valid <= 0;
    repeat (20) @(posedge clk);
    $fclose(fd);
    $display("tb_ddc: %0d samples in, %0d out, %0d%% idle, closest outputs %0d cycles apart",
             sent, received, gaps, min_gap);
    $finish;
  end

  int cycle = 0;
  always @(posedge clk) begin
    cycle++;
    if (out_valid) begin
      $fwrite(fd, "%0d %0d\n", out_i, out_q);
      if (last_out >= 0 && cycle - last_out < min_gap) min_gap = cycle - last_out;
      last_out = cycle;
      received++;
    end
  end

endmodule
