// Stimulus-file bench for fft_engine.
module tb_engine;
  import darter_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [2:0]       ts_valid, ts_first, sector_rst;
  logic [2:0][12:0] ts_i, ts_q;
  sym_tag_t [2:0]   ts_tag;
  logic             bin_valid, bin_first, bin_last, frame_error;
  logic [10:0]      bin_index;
  logic signed [17:0] bin_i, bin_q;
  sym_tag_t         bin_tag;
  logic [1:0]       bin_stream;
  logic [2:0][15:0] overflow_count, drop_count;
  logic [2:0][11:0] high_water;

  fft_engine dut (.*);

  always #5 clk = ~clk;

  int     stim, resp, code, mark;
  int     v [3], f [3], si [3], sq [3], tag [3], r [3];
  longint cycle;
  string  stim_name, resp_name;

  task automatic monitors();
    $fdisplay(resp, "M %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
              high_water[0], high_water[1], high_water[2],
              overflow_count[0], overflow_count[1], overflow_count[2],
              drop_count[0], drop_count[1], drop_count[2], frame_error);
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("resp=%s", resp_name))
      $fatal(1, "need +stim= and +resp=");
    stim = $fopen(stim_name, "r");
    resp = $fopen(resp_name, "w");
    if (stim == 0 || resp == 0)
      $fatal(1, "cannot open stimulus or response file");
    ts_valid = '0; ts_first = '0; ts_i = '0; ts_q = '0; ts_tag = '0; sector_rst = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    cycle = 0;
    while (!$feof(stim)) begin
      code = $fscanf(stim, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                     v[0], f[0], si[0], sq[0], tag[0], r[0],
                     v[1], f[1], si[1], sq[1], tag[1], r[1],
                     v[2], f[2], si[2], sq[2], tag[2], r[2], mark);
      if (code != 19)
        break;
      for (int s = 0; s < 3; s++) begin
        ts_valid[s]   <= v[s][0];
        ts_first[s]   <= f[s][0];
        ts_i[s]       <= si[s][12:0];
        ts_q[s]       <= sq[s][12:0];
        ts_tag[s]     <= tag[s][9:0];
        sector_rst[s] <= r[s][0];
      end
      @(posedge clk);
      cycle++;
      if (mark != 0)
        monitors();
    end
    ts_valid <= '0;
    repeat (12000) begin
      @(posedge clk);
      cycle++;
    end
    monitors();
    $fclose(resp);
    $finish;
  end

  // bins are stamped with the number of the stimulus line in force
  always @(posedge clk) begin
    if (bin_valid)
      $fdisplay(resp, "B %0d %0d %0d %0d %0d %0d %0d %0d", cycle, bin_first, bin_last, bin_index,
                bin_i, bin_q, bin_tag, bin_stream);
  end

endmodule
