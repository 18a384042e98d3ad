// Top-level testbench: converter pins to link pins, checked bit for bit against the model chain.
`timescale 1ps / 1fs
module tb_top;

  localparam real         REF_HALF_PS  = 1.0e6 / (2.0 * 44.8);
  localparam real         SCK_HALF_PS  = 125000.0;          // 4 MHz, under the port's 5 MHz
  localparam real         SYMBOL_US    = 2560.0 / 22.4;
  localparam real         R1_LIMIT_US  = 2.0 * SYMBOL_US;
  localparam real         LATENCY_US   = 4.0 * SYMBOL_US;
  localparam logic [23:0] PATTERN_PAIR = 24'hE38E38;

  // CLOCK AND RESET
  logic ref_clk = 0;
  logic reset_n = 0;

  always #(REF_HALF_PS) ref_clk = !ref_clk;

  // PINS
  logic       qspi_sck = 0;
  logic       qspi_cs_n = 1;
  logic [3:0] host_io = '0;
  logic       host_oe = 0;
  tri1  [3:0] qspi_io;
  tri1        cfg_sdio;
  logic       host_irq_n, cfg_sclk;
  logic [2:0] cfg_cs_n;
  logic [2:0] adc_dco, adc_fco;
  logic [3:0] adc_d [3];
  logic       link_clk;
  logic [4:0] link_d;

  assign qspi_io = host_oe ? host_io : 4'bz;

  darter_top dut (
    .ref_clk, .reset_n,
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n,
    .cfg_sclk, .cfg_sdio, .cfg_cs_n,
    .adc0_dco(adc_dco[0]), .adc0_fco(adc_fco[0]), .adc0_d(adc_d[0]),
    .adc1_dco(adc_dco[1]), .adc1_fco(adc_fco[1]), .adc1_d(adc_d[1]),
    .adc2_dco(adc_dco[2]), .adc2_fco(adc_fco[2]), .adc2_d(adc_d[2]),
    .link_clk, .link_d
  );

  // CONVERTERS
  // Each converter has its own offset and a slow sinusoidal drift on top.
  adc_bfm #(.INDEX(0), .OFFSET_PPM(30.0), .WANDER_PPM(12.0), .WANDER_US(310.0), .START_NS(1500.0)) converter0 (
    .train_req(dut.g_front[0].capture_unit.train_req), .cfg_sclk, .cfg_cs_n(cfg_cs_n[0]), .cfg_sdio,
    .dco(adc_dco[0]), .fco(adc_fco[0]), .lanes(adc_d[0]));
  adc_bfm #(.INDEX(1), .OFFSET_PPM(-45.0), .WANDER_PPM(20.0), .WANDER_US(470.0), .START_NS(2300.0)) converter1 (
    .train_req(dut.g_front[1].capture_unit.train_req), .cfg_sclk, .cfg_cs_n(cfg_cs_n[1]), .cfg_sdio,
    .dco(adc_dco[1]), .fco(adc_fco[1]), .lanes(adc_d[1]));
  adc_bfm #(.INDEX(2), .OFFSET_PPM(12.0), .WANDER_PPM(8.0), .WANDER_US(230.0), .START_NS(3100.0)) converter2 (
    .train_req(dut.g_front[2].capture_unit.train_req), .cfg_sclk, .cfg_cs_n(cfg_cs_n[2]), .cfg_sdio,
    .dco(adc_dco[2]), .fco(adc_fco[2]), .lanes(adc_d[2]));

  link_decoder decoder (.link_clk, .link_d);

  // SUMMARY
  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string text);
    if (ok) passed++;
    else failed++;
    $display("%s: %s", ok ? "PASS" : "FAIL", text);
  endtask

  // HOST PORT
  task automatic spi_out(logic [3:0] nibble);
    host_io = nibble;
    host_oe = 1;
    #(SCK_HALF_PS);
    qspi_sck = 1;
    #(SCK_HALF_PS);
    qspi_sck = 0;
  endtask

  task automatic spi_in(output logic [3:0] nibble);
    host_oe = 0;
    #(SCK_HALF_PS);
    qspi_sck = 1;
    nibble = qspi_io;
    #(SCK_HALF_PS);
    qspi_sck = 0;
  endtask

  task automatic spi_begin(logic [7:0] command);
    qspi_cs_n = 0;
    #(SCK_HALF_PS);
    spi_out(command[7:4]);
    spi_out(command[3:0]);
  endtask

  task automatic spi_end();
    host_oe = 0;
    #(SCK_HALF_PS);
    qspi_cs_n = 1;
    #(2.0 * SCK_HALF_PS);
  endtask

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    spi_begin(8'h02);
    for (int n = 3; n >= 0; n--) spi_out(address[4 * n +: 4]);
    for (int n = 7; n >= 0; n--) spi_out(data[4 * n +: 4]);
    spi_end();
  endtask

  task automatic host_read(logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [3:0] nibble;
    spi_begin(8'h0B);
    for (int n = 3; n >= 0; n--) spi_out(address[4 * n +: 4]);
    spi_in(nibble);
    spi_in(nibble);
    for (int n = 1; n >= 0; n--) begin
      spi_in(nibble);
      status[4 * n +: 4] = nibble;
    end
    for (int n = 7; n >= 0; n--) begin
      spi_in(nibble);
      data[4 * n +: 4] = nibble;
    end
    spi_end();
  endtask

  task automatic host_status(output logic [7:0] status);
    logic [3:0] nibble;
    spi_begin(8'h05);
    spi_in(nibble);
    spi_in(nibble);
    spi_in(nibble);
    status[7:4] = nibble;
    spi_in(nibble);
    status[3:0] = nibble;
    spi_end();
  endtask

  // CAPTURE STREAM
  // The decimator must see the pattern pairs that follow alignment, then the
  // converter file in order with nothing lost or repeated.
  int  prefix [3] = '{-1, -1, -1};
  int  prefix_given [3] = '{-1, -1, -1};
  int  capture_words [3] = '{0, 0, 0};
  int  capture_errors [3] = '{0, 0, 0};
  bit  align_only = 0;

  for (genvar k = 0; k < 3; k++) begin : g_capture
    logic        valid;
    logic [23:0] pair;

    assign valid = dut.g_front[k].capture_valid;
    assign pair  = {dut.g_front[k].capture_sample0, dut.g_front[k].capture_sample1};

    always @(posedge dut.word_clk[k])
      if (valid) begin
        int index;
        if (prefix[k] < 0 && pair != PATTERN_PAIR) prefix[k] = capture_words[k];
        if (prefix[k] >= 0) begin
          index = capture_words[k] - prefix[k];
          if (index < sample_count(k) && pair != sample_of(k, index)) begin
            if (capture_errors[k] < 5)
              $display("%.3f us: converter %0d pair %0d captured %06h, sent %06h", $realtime / 1.0e6, k, index, pair,
                       sample_of(k, index));
            capture_errors[k]++;
          end
        end
        capture_words[k]++;
      end

    // sample FIFO drops, seen at the writer
    int drops = 0;

    always @(posedge dut.word_clk[k])
      if (dut.g_front[k].ddc_valid0 && !dut.g_front[k].fifo_ready) begin
        if (drops < 3)
          $display("%.3f us: converter %0d: sample FIFO refused a pair (%0d pairs in)", $realtime / 1.0e6, k,
                   capture_words[k]);
        drops++;
      end
  end

  function automatic int sample_count(int k);
    case (k)
      0: return converter0.sample_count;
      1: return converter1.sample_count;
      default: return converter2.sample_count;
    endcase
  endfunction

  function automatic logic [23:0] sample_of(int k, int index);
    case (k)
      0: return converter0.samples[index];
      1: return converter1.samples[index];
      default: return converter2.samples[index];
    endcase
  endfunction

  function automatic longint sent_ps(int k, int index);
    case (k)
      0: return converter0.sent_ps[index];
      1: return converter1.sent_ps[index];
      default: return converter2.sent_ps[index];
    endcase
  endfunction

  function automatic int pattern_requests(int k);
    case (k)
      0: return converter0.pattern_requests;
      1: return converter1.pattern_requests;
      default: return converter2.pattern_requests;
    endcase
  endfunction

  // ESTIMATE IN USE AND H STORE ORDER
  // W is ready for a frame when the tracking unit's w_valid rises.
  longint w_ready_ps [3][$];
  int     h_conflicts [3] = '{0, 0, 0};

  for (genvar k = 0; k < 3; k++) begin : g_tracker
    logic w_valid_q = 0;

    always @(posedge dut.proc_clk) begin
      if (dut.g_sector[k].tracker_unit.w_valid && !w_valid_q) w_ready_ps[k].push_back(longint'($realtime));
      w_valid_q <= dut.g_sector[k].tracker_unit.w_valid;
      if (!dut.g_sector[k].tracker_unit.unit_rst && dut.g_sector[k].tracker_unit.est_we
          && dut.g_sector[k].tracker_unit.h_busy)
        h_conflicts[k]++;
    end
  end

  // H STORE PORT
  // A read returns, two cycles after est_re, the word the estimator last wrote
  // to that bin in the same grant. Reads and writes of different bins may share a cycle.
  int h_reads [3] = '{0, 0, 0};
  int h_read_errors [3] = '{0, 0, 0};
  int h_shared_cycles [3] = '{0, 0, 0};

  for (genvar k = 0; k < 3; k++) begin : g_hport
    logic [107:0] shadow [1536];
    bit           written [1536];
    bit           read_valid [2] = '{0, 0};
    logic [10:0]  read_addr [2];
    logic [107:0] read_word [2];

    // est_re sampled at one edge gives data in the cycle after the next edge
    always @(posedge dut.proc_clk) begin
      if (!dut.g_sector[k].est_gnt) foreach (written[u]) written[u] = 0;
      if (read_valid[1]) begin
        h_reads[k]++;
        if (dut.g_sector[k].est_rdata != read_word[1]) begin
          if (h_read_errors[k] < 3)
            $display("%.3f us: sector %0d: H read of bin %0d returned %027h, written %027h", $realtime / 1.0e6, k,
                     read_addr[1], dut.g_sector[k].est_rdata, read_word[1]);
          h_read_errors[k]++;
        end
      end
      read_valid[1] = read_valid[0];
      read_addr[1]  = read_addr[0];
      read_word[1]  = read_word[0];
      read_valid[0] = dut.g_sector[k].est_gnt && dut.g_sector[k].est_re && written[dut.g_sector[k].est_raddr];
      read_addr[0]  = dut.g_sector[k].est_raddr;
      read_word[0]  = shadow[dut.g_sector[k].est_raddr];
      if (dut.g_sector[k].est_gnt && dut.g_sector[k].est_re && dut.g_sector[k].est_we) h_shared_cycles[k]++;
      if (dut.g_sector[k].est_gnt && dut.g_sector[k].est_we) begin
        shadow[dut.g_sector[k].est_addr]  = dut.g_sector[k].est_wdata;
        written[dut.g_sector[k].est_addr] = 1;
      end
    end
  end

  // STAGE DUMPS
  // +dump=<folder> writes sector 0's timing output, engine 0 bins and equalized stream for fault finding.
  int dump_ts = 0, dump_bins = 0, dump_eq = 0;

  initial begin
    string folder;
    if ($value$plusargs("dump=%s", folder)) begin
      dump_ts   = $fopen({folder, "/ts0.txt"}, "w");
      dump_bins = $fopen({folder, "/bins0.txt"}, "w");
      dump_eq   = $fopen({folder, "/eq0.txt"}, "w");
    end
  end

  always @(posedge dut.proc_clk) begin
    if (dump_ts != 0 && dut.ts_valid[0])
      $fwrite(dump_ts, "%0d %0d %0d %0d %0d %0d\n", dut.ts_first[0], dut.ts_tag[0].seq, $signed(dut.ts_i0[0]),
              $signed(dut.ts_q0[0]), $signed(dut.ts_i1[0]), $signed(dut.ts_q1[0]));
    if (dump_bins != 0 && dut.bin_valid[0])
      $fwrite(dump_bins, "%0d %0d %0d %0d %0d %0d\n", dut.bin_stream[0], dut.bin_tag[0].seq, dut.bin_index[0],
              $signed(dut.bin_i[0]), $signed(dut.bin_q[0]), dut.bin_first[0]);
    if (dump_eq != 0 && dut.eq_valid[0] && dut.eq_ready[0])
      $fwrite(dump_eq, "%0d %08h %012h\n", dut.eq_first[0], dut.eq_header[0], dut.eq_data[0]);
  end

  // REFERENCE POINTS
  logic [31:0] t2_index [3][64];
  logic [31:0] latency_index [3][4096];
  int          t2_count [3] = '{0, 0, 0};

  initial begin
    string path;
    for (int k = 0; k < 3; k++) begin
      if ($value$plusargs($sformatf("t2_%0d=%%s", k), path)) begin
        $readmemh(path, t2_index[k]);
        void'($value$plusargs($sformatf("nt2_%0d=%%d", k), t2_count[k]));
      end
      if ($value$plusargs($sformatf("lat%0d=%%s", k), path)) $readmemh(path, latency_index[k]);
      void'($value$plusargs($sformatf("prefix%0d=%%d", k), prefix_given[k]));
    end
    align_only = $test$plusargs("align_only");
  end

  // PROGRESS
  initial
    if ($test$plusargs("heartbeat"))
      forever begin
        #(10.0e6);
        $display("%.1f us: prefix %0d %0d %0d rst proc %b link %b gear %b word %b eclk_stop %b train %b%b%b cap %0d %0d %0d",
                 $realtime / 1.0e6, prefix[0], prefix[1], prefix[2], dut.proc_rst, dut.link_rst, dut.gear_rst,
                 dut.word_rst, dut.conv_eclk_stop, dut.g_front[0].capture_unit.train_req,
                 dut.g_front[1].capture_unit.train_req, dut.g_front[2].capture_unit.train_req,
                 capture_words[0], capture_words[1], capture_words[2]);
        $fflush;
      end

  // MAIN SEQUENCE
  logic [31:0] control [3];
  logic [7:0]  status;
  logic [31:0] data;
  real         timeout_us = 0.0;
  real         ctrl_reset_us = 0.0;
  int          link_reset_cells = 0;

  initial begin
    for (int k = 0; k < 3; k++)
      if (!$value$plusargs($sformatf("control%0d=%%h", k), control[k])) begin
        $display("FAIL: +control%0d missing", k);
        $finish;
      end

    #(2.0e6);
    reset_n = 1;

    // wait for both PLLs and the release of proc and link
    for (int tries = 0; tries < 40; tries++) begin
      host_read(16'h0004, status, data);
      if (status == 8'h00 && data[1:0] == 2'b11 && data[12:11] == 2'b00) break;
    end
    check(status == 8'h00 && data[1:0] == 2'b11 && data[12:11] == 2'b00,
          $sformatf("PLLs locked and proc and link released (CLOCK_STATUS %08h, status %02h)", data, status));
    host_read(16'h0000, status, data);
    check(status == 8'h00 && data == 32'h44524551, $sformatf("ID reads %08h, status %02h", data, status));

    // sector settings
    for (int k = 0; k < 3; k++) host_write(16'(16 * (k + 1)), control[k]);
    host_status(status);
    check(status == 8'h00, $sformatf("sector settings written, port status %02h", status));
    for (int k = 0; k < 3; k++) begin
      host_read(16'(16 * (k + 1)), status, data);
      check(status == 8'h00 && data == control[k],
            $sformatf("SECTOR_CONTROL %0d reads %08h (wrote %08h), status %02h", k, data, control[k], status));
    end

    // alignment of every converter
    fork
      wait (prefix[0] >= 0 && prefix[1] >= 0 && prefix[2] >= 0);
      #(2.0e9);
    join_any
    disable fork;
    if (prefix[0] < 0 || prefix[1] < 0 || prefix[2] < 0) begin
      check(0, $sformatf("converters aligned within 2 ms (pattern pairs %0d %0d %0d)", prefix[0], prefix[1],
                         prefix[2]));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    $display("%.1f us: decimator inputs start after %0d, %0d and %0d pattern pairs", $realtime / 1.0e6,
             prefix[0], prefix[1], prefix[2]);
    if (align_only) begin
      for (int k = 0; k < 3; k++) $display("PREFIX %0d %0d", k, prefix[k]);
      $finish;
    end else begin
      run_traffic();
    end
  end

  task automatic run_traffic();
    for (int k = 0; k < 3; k++)
      check(prefix[k] == prefix_given[k],
            $sformatf("converter %0d: %0d pattern pairs ahead of the file, model run with %0d", k, prefix[k],
                      prefix_given[k]));

    // ctrl reset alone in mid-traffic: no symbol may be lost and the settings must read back
    if ($value$plusargs("ctrl_reset_us=%f", ctrl_reset_us))
      fork
        begin
          logic [7:0]  reset_status;
          logic [31:0] reset_data;
          while ($realtime < ctrl_reset_us * 1.0e6) #(1.0e6);
          host_write(16'h0005, 32'h1);
          #(5.0e6);
          host_status(reset_status);
          for (int k = 0; k < 3; k++) begin
            host_read(16'(16 * (k + 1)), reset_status, reset_data);
            check(reset_status == 8'h00 && reset_data == control[k],
                  $sformatf("R7: after a ctrl reset at %.0f us, SECTOR_CONTROL %0d reads %08h, status %02h", ctrl_reset_us,
                            k, reset_data, reset_status));
          end
        end
      join_none

    // Link gear reset alone in mid-traffic, once the decoder has taken the given
    // number of cells: cells may be lost, but each one lost must be counted,
    // none may come twice, and the decoder must realign.
    if ($value$plusargs("link_reset_cells=%d", link_reset_cells))
      fork
        begin
          wait (decoder.cells_good >= link_reset_cells);
          $display("%.1f us: link gear reset after %0d cells", $realtime / 1.0e6, decoder.cells_good);
          host_write(16'h0005, 32'h4);
        end
      join_none

    // traffic until every symbol is in, or the input has long ended
    for (int k = 0; k < 3; k++)
      if (sample_count(k) / 89.6 + 1500.0 > timeout_us) timeout_us = sample_count(k) / 89.6 + 1500.0;
    while (!decoder.all_done() && $realtime < timeout_us * 1.0e6) begin
      #(100.0e6);
      $display("%.1f us: symbols %0d/%0d %0d/%0d %0d/%0d", $realtime / 1.0e6,
               decoder.symbols_matched[0] + decoder.symbols_failed[0] + decoder.symbols_incomplete[0],
               decoder.expected_symbols[0],
               decoder.symbols_matched[1] + decoder.symbols_failed[1] + decoder.symbols_incomplete[1],
               decoder.expected_symbols[1],
               decoder.symbols_matched[2] + decoder.symbols_failed[2] + decoder.symbols_incomplete[2],
               decoder.expected_symbols[2]);
    end
    #(20.0e6);
    finish_checks();
    $finish;
  endtask

  // FINAL CHECKS
  task automatic finish_checks();
    real worst, value;
    int  worst_sector, worst_symbol;

    // symbols
    decoder.close_all();
    for (int k = 0; k < 3; k++) begin
      check(decoder.expected_symbols[k] > 0, $sformatf("sector %0d: %0d symbols expected", k,
                                                      decoder.expected_symbols[k]));
      check(decoder.symbols_failed[k] == 0
            && decoder.symbols_matched[k] + decoder.symbols_incomplete[k] == decoder.expected_symbols[k]
            && (link_reset_cells > 0 || decoder.symbols_incomplete[k] == 0),
            $sformatf("sector %0d: %0d of %0d symbols bit for bit, %0d failed, %0d incomplete", k,
                      decoder.symbols_matched[k], decoder.expected_symbols[k], decoder.symbols_failed[k],
                      decoder.symbols_incomplete[k]));
    end
    check(decoder.duplicate_cells == 0 && decoder.cells_unexpected == 0 && decoder.unknown_groups == 0
          && decoder.cells_bad <= (link_reset_cells > 0 ? 1 : 0),
          $sformatf("link: %0d good cells, %0d bad, %0d repeated or out of order, %0d unexpected, %0d unknown groups",
                    decoder.cells_good, decoder.cells_bad, decoder.duplicate_cells, decoder.cells_unexpected,
                    decoder.unknown_groups));
    check(decoder.locks == (link_reset_cells > 0 ? 2 : 1), $sformatf("link aligned %0d times", decoder.locks));

    // capture
    for (int k = 0; k < 3; k++)
      check(capture_errors[k] == 0 && pattern_requests(k) == 1,
            $sformatf("converter %0d: %0d pairs captured, %0d wrong, %0d pattern requests", k, capture_words[k],
                      capture_errors[k], pattern_requests(k)));

    // R1: T2's last sample at the pins to W ready, per frame
    for (int k = 0; k < 3; k++) begin
      int missing;
      missing = 0;
      worst = 0.0;
      for (int f = 0; f < t2_count[k]; f++) begin
        longint t2_ps;
        longint ready_ps;
        ready_ps = -1;
        t2_ps = sent_ps(k, t2_index[k][f]);
        foreach (w_ready_ps[k][i])
          if (ready_ps < 0 && w_ready_ps[k][i] > t2_ps) ready_ps = w_ready_ps[k][i];
        if (ready_ps < 0) missing++;
        else if ((ready_ps - t2_ps) / 1.0e6 > worst) worst = (ready_ps - t2_ps) / 1.0e6;
      end
      check(t2_count[k] > 0 && missing == 0 && worst <= R1_LIMIT_US,
            $sformatf("R1 sector %0d: T2 last sample to W ready, worst %.1f us over %0d frames, %0d without W (limit %.1f us)",
                      k, worst, t2_count[k], missing, R1_LIMIT_US));
    end

    // latency of every symbol
    begin
      int received;
      int missing;
      received = 0;
      missing = 0;
      worst = 0.0;
      worst_sector = 0;
      worst_symbol = 0;
      for (int k = 0; k < 3; k++) begin
        string line;
        line = "";
        for (int s = 0; s < decoder.expected_symbols[k]; s++) begin
          if (decoder.symbol_done_ps[k][s] <= 0) begin
            missing++;
            line = {line, " -"};
            continue;
          end
          received++;
          value = (decoder.symbol_done_ps[k][s] - sent_ps(k, latency_index[k][s])) / 1.0e6;
          line = {line, $sformatf(" %.0f", value)};
          if (value > worst) begin
            worst = value;
            worst_sector = k;
            worst_symbol = s;
          end
        end
        $display("sector %0d latency per symbol, us:%s", k, line);
      end
      check(received > 0 && missing == 0 && worst <= LATENCY_US,
            $sformatf("latency: last sample at the pins to last bin on the link, worst %.1f us (sector %0d symbol %0d) over %0d symbols, %0d not received (limit %.1f us)",
                      worst, worst_sector, worst_symbol, received, missing, LATENCY_US));
    end

    // H store port of the interface
    for (int k = 0; k < 3; k++)
      check(h_reads[k] > 0 && h_read_errors[k] == 0,
            $sformatf("sector %0d: %0d H reads by the estimator, %0d wrong, %0d cycles with a read and a write", k,
                      h_reads[k], h_read_errors[k], h_shared_cycles[k]));

    // R10
    for (int k = 0; k < 3; k++)
      check(h_conflicts[k] == 0, $sformatf("R10 sector %0d: %0d H writes while a data symbol reads H", k,
                                           h_conflicts[k]));

    // R9 and drops, over the host port
    host_read(16'h0007, status, data);
    if (link_reset_cells > 0) begin
      check(status == 8'h00 && data[31:16] >= decoder.missing_cells && data[31:16] <= decoder.missing_cells + 2,
            $sformatf("R3: after a link gear reset, %0d cells missing from symbols that arrived in part, %0d counted as dropped, %0d symbols absent",
                      decoder.missing_cells, data[31:16], decoder.symbols_absent));
      data[31:16] = '0;
    end
    check(status == 8'h00 && data == 32'h0, $sformatf("R9: LINK_STATUS %08h (link drops, format drops), status %02h",
                                                      data, status));
    for (int k = 0; k < 3; k++) begin
      host_read(16'(16 * (k + 1) + 3), status, data);
      check(status == 8'h00 && data[15:0] == 16'h0,
            $sformatf("R9 sector %0d: SECTOR_STATUS %08h, status %02h", k, data, status));
      host_read(16'(16 * (k + 1) + 2), status, data);
      check(status == 8'h00 && data[15:0] == 16'h0,
            $sformatf("sector %0d: SAMPLE_DROPS %08h, status %02h", k, data, status));
    end

    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
