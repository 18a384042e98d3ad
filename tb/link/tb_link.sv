// Link framer testbench: three sector streams, resets in mid-traffic, lane capture.
`timescale 1ps/1ps
module tb_link #(
  parameter bit NOISE = 1'b0                         // format 1 cells
);
  import darter_pkg::*;

  localparam int EDGE_HALF  = 1860;                  // 268.8 MHz edge clock
  localparam int PROC_HALF  = 4464;                  // 112 MHz
  localparam int NWORDS     = NOISE ? 1680 : 1344;   // with a noise word per quad, or bins only
  localparam int CELL_WORDS = NOISE ? 60 : 48;

  // CLOCKS
  logic clk_edge = 1'b0, clk_edge90 = 1'b0, clk_gear = 1'b0, clk_proc = 1'b0;

  initial forever begin
    clk_edge = 1'b1;
    clk_gear = 1'b1;
    #EDGE_HALF clk_edge = 1'b0;
    #EDGE_HALF clk_edge = 1'b1;
    clk_gear = 1'b0;
    #EDGE_HALF clk_edge = 1'b0;
    #EDGE_HALF;
  end

  always #PROC_HALF clk_proc = !clk_proc;

  always @(clk_edge) clk_edge90 <= #(EDGE_HALF / 2) clk_edge;

  // RESETS
  logic rst_proc_in = 1'b1, rst_gear_in = 1'b1;
  logic rst_proc, rst_gear;

  reset_sync u_rst_proc (.clk(clk_proc), .rst_in(rst_proc_in), .rst_out(rst_proc));
  reset_sync u_rst_gear (.clk(clk_gear), .rst_in(rst_gear_in), .rst_out(rst_gear));

  // DUT
  logic [2:0]       sector_rst = '0;
  logic             link_enable = 1'b1;
  logic [2:0]       eq_valid, eq_ready, eq_first, eq_last;
  logic [2:0][31:0] eq_header;
  logic [2:0][47:0] eq_data;
  logic [2:0][31:0] cnt_sent;
  logic [2:0][15:0] cnt_drop_sector;
  logic [15:0]      cnt_drop_format, cnt_drop_link, cnt_cut;
  logic [4:0]       link_lane;
  logic             link_clk;

  // The gate-level netlist is built with the default NOISE = 0 and has no parameters.
`ifdef GATE_LEVEL
  link dut (
`else
  link #(.NOISE(NOISE)) dut (
`endif
    .clk_proc, .rst_proc, .sector_rst, .link_enable,
    .eq_valid, .eq_ready, .eq_first, .eq_last, .eq_header, .eq_data,
    .cnt_sent, .cnt_drop_sector, .cnt_drop_format, .cnt_drop_link,
    .clk_gear, .rst_gear, .clk_edge, .cnt_cut, .link_lane);

  // forwarded clock as the top level builds it, on the 90-degree edge clock
  ODDRX2F forward_clock (
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .SCLK(clk_gear), .ECLK(clk_edge90), .RST(rst_gear), .Q(link_clk));

  // FILES
  int log_file, lane_file;
  longint unsigned bits;
  string out_dir;

  initial begin
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    log_file  = $fopen({out_dir, "/events.txt"}, "w");
    lane_file = $fopen({out_dir, "/lanes.txt"}, "w");
    bits = 0;
  end

  // The decoder samples every lane on both edges of the forwarded clock.
  // The clock column is its level just after the edge.
  always @(link_clk) begin
    $fwrite(lane_file, "%b%b\n", link_lane, link_clk);
    bits++;
  end

  // SOURCES
  // Bin words are a hash of the header and the bin index, which the checker
  // recomputes. Symbol numbers are never reused, so a stale cell shows.
  function automatic logic [31:0] header_of(int sector, int number);
    return {2'(sector), 2'(sector), 6'(2 + number % 8), 14'(number / 8), 8'h00};
  endfunction

  function automatic logic [47:0] bin_word(logic [31:0] header, int bin);
    logic [63:0] value;
    value = {32'h0, header} * 64'h9E37_79B9_7F4A_7C15 ^ 64'(bin) * 64'hC2B2_AE3D_27D4_EB4F;
    return value[63:16] ^ value[47:0];
  endfunction

  int    number  [3];
  int    index   [3];                               // 0 header, then the words of the symbol
  bit    stopping = 1'b0;
  bit    [2:0] done = '0;
  int    gap_permille = 300;
  logic  [2:0] valid_q = '0;
  bit    [2:0] end_early = '0;                      // end the symbol inside a cell
  int    stray   [3];                               // bin words to send outside a symbol
  bit    [2:0] early_now;

  // Like a tracking unit, whose output FIFO the same sector reset clears, a
  // source offers no word while its sector is in reset.
  always_comb
    for (int s = 0; s < 3; s++) begin
      early_now[s] = end_early[s] && stray[s] == 0 && index[s] > 1
                     && (index[s] - 1) % CELL_WORDS == 20;
      eq_valid[s]  = valid_q[s] && !sector_rst[s];
      eq_first[s]  = index[s] == 0 && stray[s] == 0;
      eq_last[s]   = (index[s] == NWORDS || early_now[s]) && stray[s] == 0;
      eq_header[s] = header_of(s, number[s]);
      eq_data[s]   = index[s] == 0 || stray[s] != 0 ? 48'h0
                     : bin_word(header_of(s, number[s]), index[s] - 1);
    end

  initial
    for (int s = 0; s < 3; s++) begin
      number[s] = 0;
      index[s]  = 0;
      stray[s]  = 0;
    end

  task automatic restart_source(int s);
    if (index[s] != 0) begin
      number[s] = number[s] + 1;
      index[s]  = 0;
    end
  endtask

  always @(posedge clk_proc) begin
    for (int s = 0; s < 3; s++) begin
      if (eq_valid[s] && eq_ready[s] && stray[s] != 0) begin
        stray[s] = stray[s] - 1;
      end else if (eq_valid[s] && eq_ready[s] && early_now[s]) begin
        number[s]    = number[s] + 1;
        index[s]     = 0;
        stray[s]     = 3;
        end_early[s] = 1'b0;
      end else if (eq_valid[s] && eq_ready[s]) begin
        if (index[s] > 0 && (index[s] - 1) % CELL_WORDS == CELL_WORDS - 1)
          $fwrite(log_file, "C %0d %0d %0d %0t %0d\n", s, number[s], (index[s] - 1) / CELL_WORDS, $time, bits);
        if (index[s] == NWORDS) begin
          number[s] = number[s] + 1;
          index[s]  = 0;
          if (stopping) done[s] = 1'b1;
        end else begin
          index[s] = index[s] + 1;
        end
      end
      // valid holds until the transfer, gaps only between transfers
      if (!(valid_q[s] && !eq_ready[s]))
        valid_q[s] <= !done[s] && ($urandom_range(999) >= gap_permille);
    end
  end

  // EVENTS
  task automatic snapshot(string tag);
    $fwrite(log_file, "K %s %0t %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", tag, $time, bits,
            cnt_sent[0], cnt_sent[1], cnt_sent[2],
            cnt_drop_sector[0], cnt_drop_sector[1], cnt_drop_sector[2],
            cnt_drop_format, cnt_drop_link, cnt_cut);
  endtask

  task automatic proc_reset(int cycles);
    @(negedge clk_proc);
    snapshot("proc");
    $fwrite(log_file, "R proc %0t %0d\n", $time, bits);
    rst_proc_in = 1'b1;
    for (int s = 0; s < 3; s++) restart_source(s);
    repeat (cycles) @(negedge clk_proc);
    rst_proc_in = 1'b0;
  endtask

  // proc reset as a cell ends, so that the FIFO clears while the back end
  // holds only the head of the next cell, which must not join a later cell
  task automatic proc_reset_at_cell_head(int cycles);
    do @(negedge clk_gear);
    while (!(dut.u_core.u_back.group_end && dut.u_core.u_back.load_stage
             && dut.u_core.u_back.stage_eop));
    proc_reset(cycles);
  endtask

  // A symbol that ends inside a cell, then three bin words with no header:
  // one open cell and three words for cnt_drop_format.
  task automatic stream_errors(int s);
    @(negedge clk_proc);
    snapshot("format");
    end_early[s] = 1'b1;
    wait (end_early[s] == 1'b0);
    wait (stray[s] == 0);
    $fwrite(log_file, "R format %0t %0d\n", $time, bits);
  endtask

  task automatic gear_reset(int cycles);
    @(negedge clk_gear);
    snapshot("gear");
    $fwrite(log_file, "R gear %0t %0d\n", $time, bits);
    rst_gear_in = 1'b1;
    repeat (cycles) @(negedge clk_gear);
    rst_gear_in = 1'b0;
  endtask

  // The event is logged when the link is enabled again, so the cells it
  // dropped are the ones completed before that.
  task automatic link_pause(time length);
    @(negedge clk_proc);
    snapshot("pause");
    link_enable = 1'b0;
    #length;
    @(negedge clk_proc);
    link_enable = 1'b1;
    $fwrite(log_file, "R pause %0t %0d\n", $time, bits);
  endtask

  // Soft reset lands right after an edge inside an open cell, so the source
  // and the framer agree on which words were taken before it.
  task automatic sector_reset(int s, int cycles);
    int open_words;
    do begin
      @(posedge clk_proc);
      #1;
    end while (index[s] < 2 || (index[s] - 1) % CELL_WORDS == 0);
    open_words = index[s] == 0 ? 0 : (index[s] - 1) % CELL_WORDS;
    snapshot("sector");
    $fwrite(log_file, "R sector%0d %0t %0d\n", s, $time, bits);
    if (open_words != 0) $fwrite(log_file, "P %0d %0d\n", s, open_words);
    sector_rst[s] = 1'b1;
    restart_source(s);
    repeat (cycles) @(posedge clk_proc);
    #1 sector_rst[s] = 1'b0;
  endtask

  // SCENARIO
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #20ns;
    rst_gear_in = 1'b0;
    rst_proc_in = 1'b0;

    #60us  sector_reset(1, 8);
    #40us  gear_reset(24);
    #50us  proc_reset(16);
    #30us  sector_reset(2, 3);
    #35us  gear_reset(2);
    #5us   gap_permille = 0;                         // sectors in step, full rate
    #40us  sector_reset(0, 1);
    #20us  link_pause(6us);
    #25us  proc_reset_at_cell_head(4);
    #20us  stream_errors(1);
    #60us  stopping = 1'b1;

    wait (done == 3'b111);
    #60us;
    snapshot("end");
    $fwrite(log_file, "E %0t %0d\n", $time, bits);
    $fclose(log_file);
    $fclose(lane_file);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
