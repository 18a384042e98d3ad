// Bench of one tracking unit against model/tracker.py: grant protocol, store overrun, back-pressure, pilot correction.
`timescale 1ps / 1ps
module tb_tracker #(
  parameter bit NOISE = 1'b0
);
  import darter_pkg::*;

  localparam int PERIOD     = 12800;         // symbol period at 112 MHz
  localparam int MAX_SYMBOL = 32;
  localparam int NDATA_WORDS = NOISE ? 1681 : 1345;  // header, then 336 quads of a noise word and four bins, or 1,344 bins

  logic clk = 0;
  logic rst = 1;

  always #4464 clk = !clk;

  // DUT
  logic         bin0_valid = 0, bin0_first = 0, bin0_last = 0;
  logic [10:0]  bin0_index;
  logic [17:0]  bin0_i, bin0_q;
  sym_tag_t     bin0_tag;
  logic         bin1_valid = 0, bin1_first = 0, bin1_last = 0;
  logic [10:0]  bin1_index;
  logic [17:0]  bin1_i, bin1_q;
  sym_tag_t     bin1_tag;
  logic         cls_valid = 0, cls_data = 0;
  logic [7:0]   cls_seq;
  logic [31:0]  cls_header;
  logic         est_req = 0, est_gnt, est_we = 0, est_re = 0, est_done = 0;
  logic [10:0]  est_addr = '0;
  logic [10:0]  est_raddr = '0;
  logic [107:0] est_wdata, est_rdata;
  logic         eq_valid, eq_ready = 0, eq_first, eq_last;
  logic [31:0]  eq_header;
  logic [47:0]  eq_data;
  logic [15:0]  overrun_count;
  logic         sector_rst = 0;

  tracker #(.NOISE(NOISE)) dut (.*);

  // FILES
  logic [95:0]  bin_words [MAX_SYMBOL * 2048];     // {antenna 1, antenna 0} per engine output position
  logic [107:0] h_words [1536];
  logic [47:0]  expected [MAX_SYMBOL * NDATA_WORDS];
  int           expected_symbols = 0;
  int           schedule;

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string text);
    if (ok) passed++;
    else failed++;
    $display("%s: %s", ok ? "PASS" : "FAIL", text);
  endtask

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // OUTPUT CHECK
  // Every word taken is compared with the model; a header opens the next expected symbol.
  int out_symbol = -1;
  int out_word = 0;
  int out_errors = 0;
  int symbols_out = 0;
  int ready_percent = 100;

  always @(posedge clk) begin
    eq_ready <= ($urandom % 100) < ready_percent;
    if (!rst && eq_valid && eq_ready) begin
      if (eq_first) begin
        if (out_symbol >= 0 && out_word != NDATA_WORDS) begin
          if (out_errors < 10) $display("cycle %0d: symbol %0d ended after %0d words", cycle, out_symbol, out_word);
          out_errors++;
        end
        out_symbol++;
        out_word = 0;
      end
      if (out_symbol < 0 || out_symbol >= expected_symbols) begin
        if (out_errors < 10) $display("cycle %0d: unexpected output word", cycle);
        out_errors++;
      end else begin
        logic [47:0] got, want;
        want = expected[out_symbol * NDATA_WORDS + out_word];
        got  = eq_first ? {16'h0, eq_header} : eq_data;
        if (got != want || eq_first != (out_word == 0) || eq_last != (out_word == NDATA_WORDS - 1)) begin
          if (out_errors < 10)
            $display("cycle %0d: symbol %0d word %0d: %012h first %0d last %0d, expected %012h", cycle, out_symbol,
                     out_word, got, eq_first, eq_last, want);
          out_errors++;
        end
        if (out_word == NDATA_WORDS - 1) symbols_out++;
      end
      out_word++;
    end
  end

  // TRACE
  logic [15:0] overrun_seen = '0;

  always @(posedge clk) begin
    if (overrun_count != overrun_seen)
      $display("cycle %0d: overrun count %0d, last symbol sent %0d", cycle, overrun_count, last_sent);
    overrun_seen <= overrun_count;
  end

  // HOLD CHECK
  // A word offered must stay until it is taken.
  logic        held_valid = 0;
  logic [81:0] held_word;
  int          hold_errors = 0;

  always @(posedge clk) begin
    if (held_valid && (!eq_valid || {eq_first, eq_last, eq_header, eq_data} != held_word)) begin
      if (hold_errors < 5) $display("cycle %0d: word withdrawn or changed before it was taken (valid %0d first %0d, was %021h now %021h)", cycle, eq_valid, eq_first, held_word, {eq_first, eq_last, eq_header, eq_data});
      hold_errors++;
    end
    held_valid <= eq_valid && !eq_ready && !rst;
    held_word  <= {eq_first, eq_last, eq_header, eq_data};
  end

  // BINS
  // Every driver below changes its signals after a falling edge, so that no
  // change races the rising edge on which the unit samples it.
  int last_sent = -1;

  task automatic send_symbol(int seq, int index, int delay);
    last_sent = seq;
    fork
      send_port(0, seq, index, 0);
      send_port(1, seq, index, delay);
    join
  endtask

  task automatic send_port(int port, int seq, int index, int delay);
    repeat (delay) @(negedge clk);
    for (int n = 0; n < 2048; n++) begin
      logic [47:0] word;
      word = bin_words[index * 2048 + n][48 * port +: 48];
      if (port == 0) begin
        bin0_valid <= 1;
        bin0_first <= n == 0;
        bin0_last  <= n == 2047;
        bin0_index <= word[46:36];
        bin0_i     <= word[35:18];
        bin0_q     <= word[17:0];
        bin0_tag   <= '{sector: 2'd1, seq: 8'(seq)};
      end else begin
        bin1_valid <= 1;
        bin1_first <= n == 0;
        bin1_last  <= n == 2047;
        bin1_index <= word[46:36];
        bin1_i     <= word[35:18];
        bin1_q     <= word[17:0];
        bin1_tag   <= '{sector: 2'd1, seq: 8'(seq)};
      end
      @(negedge clk);
    end
    if (port == 0) {bin0_valid, bin0_first, bin0_last} <= '0;
    else {bin1_valid, bin1_first, bin1_last} <= '0;
  endtask

  // ESTIMATOR SIDE OF THE H STORE
  int grant_wait_max = 0;
  int read_errors = 0;
  int reads = 0;
  int grants_early = 0;

  task automatic take_grant();
    int waited = 0;
    logic [107:0] scratch [1536];
    est_req <= 1;
    @(negedge clk);
    while (!est_gnt) begin
      @(negedge clk);
      waited++;
    end
    if (waited > grant_wait_max) grant_wait_max = waited;

    // scratch words, then read every eighth back; data comes two cycles after est_re
    for (int u = 0; u < 1536; u++) begin
      scratch[u] = {$urandom, $urandom, $urandom, $urandom};
      est_we    <= 1;
      est_addr  <= 11'(u);
      est_wdata <= scratch[u];
      @(negedge clk);
    end
    est_we <= 0;
    for (int u = 0; u < 1536 + 2; u += 8) begin
      if (u < 1536) begin
        est_re    <= 1;
        est_raddr <= 11'(u);
      end else begin
        est_re <= 0;
      end
      @(negedge clk);
      est_re <= 0;
      @(negedge clk);
      if (u < 1536) begin
        reads++;
        if (est_rdata != scratch[u]) read_errors++;
      end
    end
  endtask

  // The final words go in while the word written eight bins earlier is read
  // back on the same cycles, as the interface allows for different bins.
  task automatic finish_estimate();
    int read_bin [3] = '{-1, -1, -1};
    for (int u = 0; u < 1536 + 8 + 2; u++) begin
      est_we    <= u < 1536;
      est_addr  <= 11'(u < 1536 ? u : 0);
      est_wdata <= h_words[u < 1536 ? u : 0];
      est_re    <= u >= 8 && u < 1536 + 8;
      est_raddr <= 11'(u >= 8 ? u - 8 : 0);
      read_bin[2] = read_bin[1];
      read_bin[1] = read_bin[0];
      read_bin[0] = u >= 8 && u < 1536 + 8 ? u - 8 : -1;
      @(negedge clk);
      if (read_bin[1] >= 0) begin
        reads++;
        if (est_rdata != h_words[read_bin[1]]) read_errors++;
      end
    end
    est_we   <= 0;
    est_re   <= 0;
    est_done <= 1;
    est_req  <= 0;
    @(negedge clk);
    est_done <= 0;
  endtask

  // the grant must stay low while a data symbol of the previous frame is pending
  logic est_req_q = 0;

  always @(posedge clk) begin
    if (!rst && est_gnt && !est_req && !est_req_q) grants_early++;
    est_req_q <= est_req;
  end

  // SCHEDULE
  initial begin
    string path, op;
    int    a, b, c, code, period_start;
    logic [31:0] header;
    bit    timed_out = 0;

    if (!$value$plusargs("bins=%s", path)) $fatal(1, "+bins needed");
    $readmemh(path, bin_words);
    if (!$value$plusargs("h=%s", path)) $fatal(1, "+h needed");
    $readmemh(path, h_words);
    if (!$value$plusargs("expected=%s", path)) $fatal(1, "+expected needed");
    $readmemh(path, expected);
    void'($value$plusargs("nsym=%d", expected_symbols));
    if (!$value$plusargs("schedule=%s", path)) $fatal(1, "+schedule needed");
    schedule = $fopen(path, "r");

    repeat (10) @(negedge clk);
    rst <= 0;
    repeat (10) @(negedge clk);
    period_start = cycle - PERIOD;

    while ($fscanf(schedule, "%s", op) == 1) begin
      case (op)
        "S": begin
          code = $fscanf(schedule, "%d %d %d", a, b, c);
          while (cycle < period_start + PERIOD) @(negedge clk);
          period_start = cycle;
          send_symbol(a, b, c);
        end
        "C": begin
          code = $fscanf(schedule, "%d %d %h", a, b, header);
          repeat (1 + $urandom % 60) @(negedge clk);
          cls_valid  <= 1;
          cls_seq    <= 8'(a);
          cls_data   <= b[0];
          cls_header <= header;
          @(negedge clk);
          cls_valid <= 0;
        end
        "G": take_grant();
        "D": finish_estimate();
        "R": code = $fscanf(schedule, "%d", ready_percent);
        "E": begin
          code = $fscanf(schedule, "%d", a);
          fork
            wait (symbols_out >= a);
            begin
              repeat (4 * PERIOD) @(negedge clk);
              timed_out = 1;
            end
          join_any
          disable fork;
          ready_percent = 100;
        end
        default: $fatal(1, "unknown schedule step %s", op);
      endcase
    end

    repeat (2000) @(negedge clk);
    check(!timed_out && symbols_out == expected_symbols && out_symbol == expected_symbols - 1,
          $sformatf("%0d of %0d symbols out", symbols_out, expected_symbols));
    check(out_errors == 0, $sformatf("output bit for bit against model/tracker.py (noise words against tb/tracker/noise.py when NOISE is 1), with random eq_ready (%0d errors)",
                                     out_errors));
    check(hold_errors == 0, $sformatf("words held until taken (%0d changed)", hold_errors));
    check(reads > 0 && read_errors == 0, $sformatf("H store reads under grant, %0d of %0d wrong", read_errors, reads));
    check(grants_early == 0, $sformatf("grant only while requested (%0d cycles without)", grants_early));
    check(overrun_count == 16'd1, $sformatf("one transform dropped for lack of a slot (overrun count %0d)",
                                            overrun_count));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
