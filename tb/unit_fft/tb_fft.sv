// Bench of one transform engine: three streams in step against model/fft.py, with a sector reset in flight.
`timescale 1ps / 1ps
module tb_fft;
  import darter_pkg::*;

  localparam int  MAX_CYCLES     = 1 << 18;
  localparam int  MAX_SYMBOLS    = 8;
  localparam int  LATENCY_LIMIT  = 8261;     // last sample to last bin, worst case of the schedule
  localparam int  HIGH_WATER_MAX = 2356;     // 2,355 at 5 cycles per sample, one more for the slot jitter
  localparam int  RESET_STREAM   = 2;
  localparam int  RESET_SYMBOL   = 2;
  localparam int  RESET_AFTER    = 700;      // bins of the doomed transform before the reset
  localparam int  RESET_CYCLES   = 40;

  logic clk = 0;
  logic rst = 1;

  always #4464 clk = !clk;

  // DUT
  logic [NSTREAM-1:0]             ts_valid = '0, ts_first = '0, sector_rst = '0;
  logic [NSTREAM-1:0][12:0]       ts_i, ts_q;
  sym_tag_t [NSTREAM-1:0]         ts_tag;
  logic                           bin_valid, bin_first, bin_last;
  logic [10:0]                    bin_index;
  logic signed [17:0]             bin_i, bin_q;
  sym_tag_t                       bin_tag;
  logic [1:0]                     bin_stream;
  logic [NSTREAM-1:0][15:0]       overflow_count, drop_count;
  logic [NSTREAM-1:0][11:0]       high_water;
  logic                           frame_error;

  fft_engine dut (.*);

  // STIMULUS
  logic [119:0] drive [MAX_CYCLES];
  logic [46:0]  expected_bins [NSTREAM * MAX_SYMBOLS * 2048];
  logic [31:0]  last_sample [MAX_SYMBOLS];
  int           cycles = 0;
  int           symbols = 0;
  int           cycle = 0;

  // per stream: symbol being written, its samples, and whether the reset cut it
  int  written_symbol [NSTREAM] = '{-1, -1, -1};
  int  written_count [NSTREAM] = '{0, 0, 0};
  bit  muted [NSTREAM] = '{0, 0, 0};
  bit  complete [NSTREAM][MAX_SYMBOLS];

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(bit ok, string text);
    if (ok) passed++;
    else failed++;
    $display("%s: %s", ok ? "PASS" : "FAIL", text);
  endtask

  task automatic error(string text);
    if (errors < 10) $display("cycle %0d: %s", cycle, text);
    errors++;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("drive=%s", path)) $fatal(1, "+drive needed");
    $readmemh(path, drive);
    if (!$value$plusargs("bins=%s", path)) $fatal(1, "+bins needed");
    $readmemh(path, expected_bins);
    if (!$value$plusargs("last=%s", path)) $fatal(1, "+last needed");
    $readmemh(path, last_sample);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("symbols=%d", symbols));
    foreach (complete[s, n]) complete[s][n] = 0;
  end

  // streams, muted from a sector reset to the next first sample after it
  int reset_left = 0;
  int reset_cycle = -1;

  always @(posedge clk) begin
    if (!rst) cycle <= cycle + 1;
    for (int s = 0; s < NSTREAM; s++) begin
      logic [27:0] word;
      word = drive[cycle][28 * s +: 28];
      if (s == RESET_STREAM && sector_rst[s]) muted[s] = 1;
      if (word[26] && !sector_rst[s]) begin
        if (muted[s]) muted[s] = 0;
        if (written_symbol[s] >= 0 && written_count[s] == 2048) complete[s][written_symbol[s]] = 1;
        written_symbol[s] = written_symbol[s] + 1;
        written_count[s] = 0;
      end else if (word[26]) begin
        written_symbol[s] = written_symbol[s] + 1;
        written_count[s] = -100000;
      end
      if (word[27] && !muted[s] && !sector_rst[s]) written_count[s] = written_count[s] + 1;
      if (word[27] && muted[s]) written_count[s] = -100000;
      ts_valid[s] <= !rst && word[27] && !muted[s];
      ts_first[s] <= word[26];
      ts_i[s]     <= word[25:13];
      ts_q[s]     <= word[12:0];
      ts_tag[s]   <= '{sector: s == 2 ? 2'd1 : 2'd0, seq: 8'(written_symbol[s])};
    end
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1) sector_rst[RESET_STREAM] <= 0;
    end
  end

  // BINS
  int  position = 0;
  int  stream_now = -1;
  int  symbol_now = -1;
  int  received [NSTREAM][MAX_SYMBOLS];
  bit  got_last [NSTREAM][MAX_SYMBOLS];
  int  last_bin_cycle [NSTREAM][MAX_SYMBOLS];
  int  late_bins = 0;
  int  worst_latency = 0;

  initial foreach (received[s, n]) begin
    received[s][n] = 0;
    got_last[s][n] = 0;
  end

  always @(posedge clk)
    if (!rst && bin_valid) begin
      if (bin_first) begin
        position   = 0;
        stream_now = bin_stream;
        symbol_now = bin_tag.seq;
      end
      if (bin_stream != stream_now || bin_tag.seq != symbol_now)
        error($sformatf("stream or tag changed inside a transform (%0d, %0d)", bin_stream, bin_tag.seq));
      if (reset_cycle >= 0 && bin_stream == RESET_STREAM && cycle > reset_cycle + 2 && reset_left > 0)
        late_bins++;
      if (stream_now >= 0 && stream_now < NSTREAM && symbol_now < symbols && position < 2048) begin
        logic [46:0] want;
        want = expected_bins[(stream_now * symbols + symbol_now) * 2048 + position];
        if ({bin_index, 18'(bin_i), 18'(bin_q)} != want)
          error($sformatf("stream %0d symbol %0d bin %0d: index %0d value %0d %0d, expected index %0d value %0d %0d",
                          stream_now, symbol_now, position, bin_index, bin_i, bin_q, want[46:36],
                          $signed(want[35:18]), $signed(want[17:0])));
        if (bin_last != (position == 2047))
          error($sformatf("stream %0d symbol %0d: bin_last %0d at bin %0d", stream_now, symbol_now, bin_last,
                          position));
        received[stream_now][symbol_now]++;
        if (bin_last) begin
          got_last[stream_now][symbol_now] = 1;
          last_bin_cycle[stream_now][symbol_now] = cycle;
        end

        // sector reset when the chosen transform is well under way
        if (stream_now == RESET_STREAM && symbol_now == RESET_SYMBOL && position == RESET_AFTER - 1) begin
          sector_rst[RESET_STREAM] <= 1;
          reset_left  <= RESET_CYCLES;
          reset_cycle = cycle + 1;
        end
      end
      position++;
    end

  // RUN
  initial begin
    int expected_transforms;
    int good_transforms;
    repeat (10) @(negedge clk);
    rst = 0;
    wait (cycles > 0);
    while (cycle < cycles) @(posedge clk);

    expected_transforms = 0;
    good_transforms = 0;
    for (int s = 0; s < NSTREAM; s++)
      for (int n = 0; n < symbols; n++) begin
        if (s == RESET_STREAM && n == RESET_SYMBOL) continue;
        if (complete[s][n] || (written_symbol[s] == n && written_count[s] == 2048)) begin
          expected_transforms++;
          if (received[s][n] == 2048 && got_last[s][n]) begin
            int latency;
            latency = last_bin_cycle[s][n] - (last_sample[n] + 1);
            good_transforms++;
            if (latency > worst_latency) worst_latency = latency;
          end else begin
            $display("stream %0d symbol %0d: %0d bins, last %0d", s, n, received[s][n], got_last[s][n]);
          end
        end
      end

    check(errors == 0, $sformatf("bins bit for bit against model/fft.py (%0d errors)", errors));
    check(good_transforms == expected_transforms && expected_transforms >= NSTREAM * symbols - 3,
          $sformatf("%0d of %0d complete symbols transformed in full", good_transforms, expected_transforms));
    check(reset_cycle > 0 && received[RESET_STREAM][RESET_SYMBOL] >= RESET_AFTER
          && received[RESET_STREAM][RESET_SYMBOL] <= RESET_AFTER + 3 && !got_last[RESET_STREAM][RESET_SYMBOL]
          && late_bins == 0,
          $sformatf("sector reset in flight: %0d bins sent, none later than two cycles, no bin_last",
                    received[RESET_STREAM][RESET_SYMBOL]));
    check(drop_count[RESET_STREAM] >= 1 && drop_count[0] == 0 && drop_count[1] == 0,
          $sformatf("drop counts %0d %0d %0d", drop_count[0], drop_count[1], drop_count[2]));
    check(worst_latency > 0 && worst_latency <= LATENCY_LIMIT,
          $sformatf("last sample to last bin, worst %0d cycles (limit %0d)", worst_latency, LATENCY_LIMIT));
    check(high_water[0] <= HIGH_WATER_MAX && high_water[1] <= HIGH_WATER_MAX && high_water[0] >= 2048,
          $sformatf("buffer high-water marks %0d %0d %0d (limit %0d)", high_water[0], high_water[1], high_water[2],
                    HIGH_WATER_MAX));
    check(overflow_count == '0 && !frame_error,
          $sformatf("no overflow (%0d %0d %0d), frame error %0d", overflow_count[0], overflow_count[1],
                    overflow_count[2], frame_error));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
