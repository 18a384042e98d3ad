// Top-level testbench: converter pins to link pins, checked bit for bit against the model chain.
`timescale 1ps / 1fs
module tb_top #(
  parameter int GRADE = 8,                 // speed grade of the image under test
  parameter bit NOISE = 1'b0               // image built with the noise field, format 1 cells
);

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

  longint ctrl_cycle = 0;                  // ref_clk is the ctrl clock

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

  darter_top #(.GRADE(GRADE), .NOISE(NOISE)) dut (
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

  link_decoder #(.FORMAT(NOISE ? 1 : 0)) decoder (.link_clk, .link_d);

  // a case for the image with the noise field must not run on the image without it
  initial
    if ($test$plusargs("noise_field") && !NOISE) $fatal(1, "+noise_field given to an image built with NOISE = 0");

  // SUMMARY
  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string text);
    if (ok) passed++;
    else failed++;
    $display("%s: %s", ok ? "PASS" : "FAIL", text);
  endtask

  // PROCESSING CLOCK
  // Measured over 1,000 cycles after lock, against the grade's proc_clk.
  localparam real PROC_MHZ = GRADE == 7 ? 98.56 : 112.0;

  // The front end bound is the sum of its budget's stages at this grade:
  // 10 gear cycles, 53 word cycles and 184 proc cycles.
  localparam real FRONT_END_NS = 10.0 * 1.0e3 / 134.4 + 53.0 * 1.0e3 / 89.6 + 184.0 * 1.0e3 / PROC_MHZ;

  initial begin
    realtime start_ps;
    real     period_ps;
    wait (dut.proc_lock === 1'b1);
    repeat (8) @(posedge dut.proc_clk);
    start_ps = $realtime;
    repeat (1000) @(posedge dut.proc_clk);
    period_ps = ($realtime - start_ps) / 1000.0;
    check(period_ps > 1.0e6 / PROC_MHZ - 0.1 && period_ps < 1.0e6 / PROC_MHZ + 0.1,
          $sformatf("proc_clk period %.2f ps (%.3f MHz) at grade %0d, expected %.3f MHz", period_ps,
                    1.0e6 / period_ps, GRADE, PROC_MHZ));
  end

  // HOST PORT
  // raise_cycle holds SCK low before the next rising edge until that ctrl
  // cycle has begun, so that a chosen access lands on a chosen cycle. With
  // -2 the edge waits for gear_fire of converter raise_gear instead.
  longint rise_ps = 0;
  longint raise_cycle = -1;
  int     raise_gear = 0;
  logic [2:0] gear_fire;
  bit     access_armed = 0;                // take the next access as the transaction's own

  task automatic spi_out(logic [3:0] nibble);
    host_io = nibble;
    host_oe = 1;
    #(SCK_HALF_PS);
    if (raise_cycle >= 0 || raise_cycle == -2) begin
      while (raise_cycle >= 0 ? ctrl_cycle < raise_cycle : !gear_fire[raise_gear]) begin
        @(posedge ref_clk);
        #(1000);
      end
      #(1000);
      raise_cycle = -1;
    end
    qspi_sck = 1;
    rise_ps = longint'($realtime);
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
    access_armed = 1;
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

  // last_cycle is the ctrl cycle in which the final rising edge must come
  task automatic host_write(logic [15:0] address, logic [31:0] data, longint last_cycle = -1);
    spi_begin(8'h02);
    for (int n = 3; n >= 0; n--) spi_out(address[4 * n +: 4]);
    for (int n = 7; n >= 0; n--) begin
      if (n == 0) raise_cycle = last_cycle;
      spi_out(data[4 * n +: 4]);
    end
    spi_end();
  endtask

  task automatic host_read(logic [15:0] address, output logic [7:0] status, output logic [31:0] data,
                           input longint last_cycle = -1);
    logic [3:0] nibble;
    spi_begin(8'h0B);
    for (int n = 3; n >= 0; n--) begin
      if (n == 0) raise_cycle = last_cycle;
      spi_out(address[4 * n +: 4]);
    end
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
  // converter file in order with nothing lost or repeated. Inside the window
  // of an injected fault wrong pairs are counted apart. A retraining shows as
  // pattern pairs inside the window, and the file pair after them is looked up
  // among the last words that its converter sent, since the words sent while
  // the capture was down never reach it.
  int     prefix [3] = '{-1, -1, -1};
  int     prefix_given [3] = '{-1, -1, -1};
  int     skip [3] = '{-1, -1, -1};               // decimator outputs ahead of the first take
  int     refused [3] = '{0, 0, 0};               // decimator outputs the sample FIFO did not take
  int     skip_given [3] = '{-1, -1, -1};
  int     capture_words [3] = '{0, 0, 0};
  int     capture_errors [3] = '{0, 0, 0};
  int     capture_excused [3] = '{0, 0, 0};       // wrong pairs inside a fault window
  int     capture_resyncs [3] = '{0, 0, 0};
  int     capture_lost [3] = '{0, 0, 0};          // file pairs skipped by a restart
  longint window_from [3] = '{-1, -1, -1};
  longint window_until [3] = '{-1, -1, -1};      // 0: until the capture is back on the file
  int     restarts_due [3] = '{0, 0, 0};          // retrainings the faults must cause
  bit     align_only = 0;

  function automatic bit in_window(int k);
    if (window_from[k] < 0 || $realtime < window_from[k]) return 0;
    return window_until[k] == 0 || $realtime <= window_until[k];
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_capture
    logic        valid;
    logic [23:0] pair;
    int          index = 0;
    bit          resync = 0;

    assign valid = dut.g_front[k].capture_valid;

    // The sector is held from power-on until its converter is trained, and
    // the sample FIFO is cleared on the way, so the timing unit's first take
    // is the first decimator output written after the FIFO's last clear.
    int ddc_outputs = 0;
    int run_start = -1;
    bit fifo_cleared = 1;

    always @(posedge dut.word_clk[k]) begin
      if (dut.g_front[k].sample_fifo.wr_clear) fifo_cleared = 1;
      if (dut.g_front[k].ddc_valid0) begin
        if (!dut.g_front[k].fifo_ready) refused[k]++;
        else if (fifo_cleared) begin
          run_start = ddc_outputs;
          fifo_cleared = 0;
        end
        ddc_outputs++;
      end
    end

    always @(posedge dut.proc_clk)
      if (skip[k] < 0 && dut.g_front[k].fifo_valid && dut.g_front[k].timing_ready) skip[k] = run_start;
    assign pair  = {dut.g_front[k].capture_sample0, dut.g_front[k].capture_sample1};

    always @(posedge dut.word_clk[k])
      if (valid) begin
        if (prefix[k] < 0 && pair != PATTERN_PAIR) prefix[k] = capture_words[k];
        if (prefix[k] >= 0) begin
          if (resync && pair != PATTERN_PAIR) begin
            int found;
            found = -1;
            for (int j = sent_count(k) - 1; j >= index && j >= sent_count(k) - 400; j--)
              if (sample_of(k, j) == pair) found = j;
            if (found >= 0) begin
              capture_lost[k] += found - index;
              index = found;
              capture_resyncs[k]++;
              if (window_until[k] == 0) window_until[k] = longint'($realtime);
              $display("%.3f us: converter %0d back on the file at pair %0d", $realtime / 1.0e6, k, found);
            end
            resync = 0;
          end else if (!resync && pair == PATTERN_PAIR && in_window(k) && index < sample_count(k)
                       && sample_of(k, index) != PATTERN_PAIR) begin
            resync = 1;
          end
          if (!resync && index < sample_count(k)) begin
            if (pair != sample_of(k, index)) begin
              if (in_window(k)) begin
                capture_excused[k]++;
              end else begin
                if (capture_errors[k] < 5)
                  $display("%.3f us: converter %0d pair %0d captured %06h, sent %06h", $realtime / 1.0e6, k, index,
                           pair, sample_of(k, index));
                capture_errors[k]++;
              end
            end
            index++;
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

  function automatic int sent_count(int k);
    case (k)
      0: return converter0.next_sample;
      1: return converter1.next_sample;
      default: return converter2.next_sample;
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

  // BENCH FILES AND EVENTS
  // taken<k>.txt holds every pair that sector k's timing unit takes, with a
  // reset line at each release of its own reset copies. Releases are written
  // as they happen, so the start of the file can carry a release with no pair
  // after it while the sector reset follows proc out of reset.
  string  out_dir = "";
  int     taken_file [3] = '{0, 0, 0};
  bit     traffic = 0;                     // set once the sectors are configured

  // A host write takes effect on the rising SCK edge of its last nibble, so
  // its event carries that time.
  task automatic write_event(string name, int sector, string detail = "");
    $display("EVENT %0d %s %s%s", rise_ps, name, sector < 0 ? "-" : $sformatf("%0d", sector),
             detail == "" ? "" : {" ", detail});
  endtask

  initial
    if ($value$plusargs("out=%s", out_dir))
      for (int k = 0; k < 3; k++) taken_file[k] = $fopen($sformatf("%s/taken%0d.txt", out_dir, k), "w");

  for (genvar k = 0; k < 3; k++) begin : g_taken
    bit     held = 0;
    bit     seen_reset = 0;
    longint edge_ps = 0;

    always @(posedge dut.proc_clk) begin
      bit in_reset;
      in_reset = dut.g_front[k].timing_rst || dut.g_front[k].timing_sector_rst;
      if (in_reset) seen_reset = 1;
      if (taken_file[k] != 0) begin
        if (held && !in_reset) $fwrite(taken_file[k], "reset %0d\n", edge_ps);
        if (dut.g_front[k].fifo_valid && dut.g_front[k].timing_ready)
          $fwrite(taken_file[k], "%012h\n", dut.g_front[k].fifo_data);
      end
      held = seen_reset && in_reset;
      edge_ps = longint'($realtime);
    end
  end

  // RESET ENDS AT THE REGISTER FILE
  // The register file sees each domain through the hold levels of reset_ctrl.
  // end_cycle is the first ctrl cycle with the level low, access_cycle the
  // cycle of the first host access (bus_read or bus_write high) of the last
  // transaction, so that the read-ahead of a read does not count.
  longint end_cycle [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};   // proc, link, converter 0..2, sector 0..2
  longint end_ps [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  longint access_cycle = -1;

  logic [7:0] level_last = '1;
  longint     level_edge_ps = 0;

  always @(posedge ref_clk) begin
    logic [7:0] level;
    ctrl_cycle++;
    if (access_armed && (dut.host.registers.bus_read || dut.host.registers.bus_write)) begin
      access_cycle = ctrl_cycle - 1;
      access_armed = 0;
    end
    level = {dut.sector_in_reset, dut.converter_in_reset, dut.link_in_reset, dut.proc_in_reset};
    for (int d = 0; d < 8; d++)
      if (level_last[d] && !level[d]) begin
        end_cycle[d] = ctrl_cycle - 1;
        end_ps[d] = level_edge_ps;
        if (traffic) begin
          string domain;
          domain = d == 0 ? "proc" : d == 1 ? "link" : d < 5 ? "converter" : "sector";
          $display("EVENT %0d reset_end %s %s", level_edge_ps, d < 2 ? "-" : $sformatf("%0d", (d - 2) % 3), domain);
        end
      end
    level_last = level;
    level_edge_ps = longint'($realtime);
  end

  // FAULTS
  // Converter faults are plusargs of adc_bfm. The bench reads the same ones to
  // open the capture checker's window and to know which sectors restart.
  bit  disturbed [3] = '{0, 0, 0};         // judged by resume.py instead of exp<k>.hex
  bit  restarted [3] = '{0, 0, 0};         // reset or retrained, so drops are expected
  bit  clock_restart [3] = '{0, 0, 0};     // restarted by reset_ctrl after a clock fault
  real proc_reset_us = 0.0;
  int  cells_before_reset [3] = '{0, 0, 0};
  real link_reset_us = 0.0;
  real converter_reset_us [3] = '{0.0, 0.0, 0.0};
  real sector_reset_us [3] = '{0.0, 0.0, 0.0};
  real sector_reset_length [3] = '{0.0, 0.0, 0.0};
  real link_disable_us = 0.0;
  real link_disable_length = 0.0;
  int  slip_lane [3] = '{-1, -1, -1};
  real slip_us [3] = '{0.0, 0.0, 0.0};
  int  lane_lag [3][4];                    // bits each lane is late against lane 0 (+lane_lag<k>)
  int  short_reset_frame [3] = '{0, 0, 0}; // entry write of the retraining that a second reset lands in
  real front_end_limit_ns = FRONT_END_NS;
  int  wait_sectors = 0;                       // sectors that a case aligns for the engine's worst wait
  int  peak_lag = -1;                          // timing peak behind the first path that a case must reach
  int  lag_sectors = 7;                        // sectors held to it

  function automatic void open_window(int k, real from_us, real until_us, bit retrain);
    if (window_from[k] < 0 || from_us * 1.0e6 < window_from[k]) window_from[k] = longint'(from_us * 1.0e6);
    if (retrain) window_until[k] = 0;
    else if (window_until[k] != 0 && until_us * 1.0e6 > window_until[k]) window_until[k] = longint'(until_us * 1.0e6);
    restarts_due[k] += retrain;
    disturbed[k] = 1;
    restarted[k] |= retrain;
  endfunction

  initial begin
    string text;
    real   start, length, limit_ns;
    int    lane, bits, lag1, lag2, lag3;
    for (int k = 0; k < 3; k++) begin
      lane_lag[k] = '{0, 0, 0, 0};
      if ($value$plusargs($sformatf("lane_lag%0d=%%s", k), text) && $sscanf(text, "%d:%d:%d", lag1, lag2, lag3) == 3)
        lane_lag[k] = '{0, lag1, lag2, lag3};
      if ($value$plusargs($sformatf("clock_stop%0d=%%s", k), text) && $sscanf(text, "%f:%f", start, length) == 2) begin
        open_window(k, start, 0.0, 1);
        clock_restart[k] = 1;
      end
      if ($value$plusargs($sformatf("dco_stop%0d=%%s", k), text) && $sscanf(text, "%f:%f", start, length) == 2) begin
        open_window(k, start, 0.0, 1);
        clock_restart[k] = 1;
      end
      if ($value$plusargs($sformatf("dco_skip%0d=%%f", k), start))
        open_window(k, start, 0.0, 1);
      // bit errors pass through the capture unnoticed, a lane slip for good
      if ($value$plusargs($sformatf("lane_errors%0d=%%s", k), text)
          && $sscanf(text, "%d:%f:%d", lane, start, bits) == 3)
        open_window(k, start, start + bits / 537.6 + 1.0, 0);
      if ($value$plusargs($sformatf("lane_slip%0d=%%s", k), text) && $sscanf(text, "%d:%f", lane, start) == 2) begin
        open_window(k, start, 1.0e9, 0);
        slip_lane[k] = lane;
        slip_us[k] = start;
      end
      // A $value$plusargs call that finds nothing can still write an element
      // of a real array in Verilator 5.046, so values go through a scalar.
      if ($value$plusargs($sformatf("short_reset%0d=%%d", k), lane)) short_reset_frame[k] = lane;
      if ($value$plusargs($sformatf("converter_reset%0d=%%f", k), start)) begin
        converter_reset_us[k] = start;
        open_window(k, start, 0.0, 1);
      end
      if ($value$plusargs($sformatf("sector_reset%0d=%%s", k), text)
          && $sscanf(text, "%f:%f", start, length) == 2) begin
        sector_reset_us[k] = start;
        sector_reset_length[k] = length;
        disturbed[k] = 1;
        restarted[k] = 1;
      end
    end
    if ($value$plusargs("proc_reset_us=%f", proc_reset_us))
      for (int k = 0; k < 3; k++) begin
        disturbed[k] = 1;
        restarted[k] = 1;
      end
    void'($value$plusargs("link_reset_us=%f", link_reset_us));
    // A lower front end limit is for the negative run of that check only.
    if ($value$plusargs("front_end_limit_ns=%f", limit_ns)) begin
      if (limit_ns > FRONT_END_NS) $fatal(1, "+front_end_limit_ns=%.0f is above the budget of %.0f ns", limit_ns,
                                          FRONT_END_NS);
      front_end_limit_ns = limit_ns;
    end
    void'($value$plusargs("wait_sectors=%d", wait_sectors));
    if ($value$plusargs("peak_lag=%d", peak_lag) && (peak_lag < 0 || peak_lag > 128))
      $fatal(1, "+peak_lag=%0d is outside 0 to 128 samples", peak_lag);
    if ($value$plusargs("lag_sectors=%d", lag_sectors) && (peak_lag < 0 || lag_sectors < 1 || lag_sectors > 7))
      $fatal(1, "+lag_sectors=%0d needs +peak_lag and a mask of 1 to 7", lag_sectors);
    if ($value$plusargs("link_disable=%s", text)) void'($sscanf(text, "%f:%f", link_disable_us, link_disable_length));
    for (int k = 0; k < 3; k++) decoder.free[k] = disturbed[k];
  end

  // ESTIMATE IN USE AND H STORE ORDER
  // W is ready for a frame when the tracking unit's w_valid rises.
  longint w_ready_ps [3][$];
  longint w_ready_cycle [3][$];
  int     h_conflicts [3] = '{0, 0, 0};

  for (genvar k = 0; k < 3; k++) begin : g_tracker
    logic w_valid_q = 0;

    always @(posedge dut.proc_clk) begin
      if (dut.g_sector[k].tracker_unit.w_valid && !w_valid_q) begin
        w_ready_ps[k].push_back(longint'($realtime));
        w_ready_cycle[k].push_back(proc_cycle);
      end
      w_valid_q <= dut.g_sector[k].tracker_unit.w_valid;
      if (!dut.g_sector[k].tracker_unit.unit_rst && dut.g_sector[k].tracker_unit.est_we
          && dut.g_sector[k].tracker_unit.h_busy)
        h_conflicts[k]++;
    end
  end

  // FRONT END AND ESTIMATE PATH
  longint proc_cycle = 0;

  always @(posedge dut.proc_clk) proc_cycle <= proc_cycle + 1;

  longint t2_take_ps [3][64];
  longint t2_take_cycle [3][64];
  longint t2_take_number [3][64];
  longint window_end_cycle [3][$];             // take of the last sample of every window
  longint window_end_take [3][$];              // its number, counted like the takes of T2's last sample
  longint bins_done_cycle [3][2][$];           // bin_last of each antenna's stream
  int     untimed_words [3] = '{0, 0, 0};      // ts words with no take 13 cycles before

  // Decimator output r is the baseband at its input 4r - 24, counted from the
  // first pattern pair, and T2's last sample in the file lies 3 converter
  // samples after the baseband sample that it closes (case.py). That sample
  // is therefore in output ceil((prefix + index + 21) / 4), the take with
  // that number less the outputs dropped while the sector was held at
  // power-up, when no pair has been dropped since.
  for (genvar k = 0; k < 3; k++) begin : g_front_end
    localparam int E0 = (2 * k) / 3;
    localparam int S0 = (2 * k) % 3;
    localparam int E1 = (2 * k + 1) / 3;
    localparam int S1 = (2 * k + 1) % 3;

    longint      takes = 0;
    int          frame = 0;
    int          window_samples = 0;
    logic [15:0] take_history = '0;
    longint      take_numbers [16];

    always @(posedge dut.proc_clk) begin
      bit take;
      take = dut.g_front[k].fifo_valid && dut.g_front[k].timing_ready;

      if (take && prefix[k] >= 0 && skip[k] >= 0 && frame < t2_count[k]
          && takes == (longint'(prefix[k]) + t2_index[k][frame] + 24) / 4 - skip[k]) begin
        t2_take_ps[k][frame] = longint'($realtime);
        t2_take_cycle[k][frame] = proc_cycle;
        t2_take_number[k][frame] = takes;
        frame++;
      end
      for (int i = 15; i > 0; i--) take_numbers[i] = take_numbers[i - 1];
      take_numbers[0] = takes;
      if (take) takes++;

      // the output word of a sample follows its take by 13 cycles
      if (dut.ts_valid[k]) begin
        if (!take_history[12]) untimed_words[k]++;
        window_samples = dut.ts_first[k] ? 1 : window_samples + 1;
        if (window_samples == 2048) begin
          window_end_cycle[k].push_back(proc_cycle - 13);
          window_end_take[k].push_back(take_numbers[13]);
        end
      end
      take_history = {take_history[14:0], take};

      if (dut.bin_valid[E0] && dut.bin_stream[E0] == 2'(S0) && dut.bin_last[E0])
        bins_done_cycle[k][0].push_back(proc_cycle);
      if (dut.bin_valid[E1] && dut.bin_stream[E1] == 2'(S1) && dut.bin_last[E1])
        bins_done_cycle[k][1].push_back(proc_cycle);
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
      void'($value$plusargs($sformatf("skip%0d=%%d", k), skip_given[k]));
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
    // The statements after a $finish still ran in Verilator 5.046, so a
    // failed alignment must not fall through to the PREFIX lines.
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
    end else begin
      $display("%.1f us: decimator inputs start after %0d, %0d and %0d pattern pairs", $realtime / 1.0e6,
               prefix[0], prefix[1], prefix[2]);
      if (align_only) begin
        for (int k = 0; k < 3; k++) $display("PREFIX %0d %0d", k, prefix[k]);
        fork
          wait (skip[0] >= 0 && skip[1] >= 0 && skip[2] >= 0);
          #(2.0e9);
        join_any
        disable fork;
        for (int k = 0; k < 3; k++) if (skip[k] >= 0) $display("SKIP %0d %0d", k, skip[k]);
        $finish;
      end else begin
        run_traffic();
      end
    end
  end

  task automatic run_traffic();
    for (int k = 0; k < 3; k++)
      check(prefix[k] == prefix_given[k],
            $sformatf("converter %0d: %0d pattern pairs ahead of the file, model run with %0d", k, prefix[k],
                      prefix_given[k]));
    fork
      wait (skip[0] >= 0 && skip[1] >= 0 && skip[2] >= 0);
      #(2.0e9);
    join_any
    disable fork;
    for (int k = 0; k < 3; k++)
      check(skip[k] == skip_given[k],
            $sformatf("sector %0d: first take at decimator output %0d after the power-up hold, model run from %0d",
                      k, skip[k], skip_given[k]));

    // offsets trained at power-up
    for (int k = 0; k < 3; k++) begin
      host_read(16'(16 * (k + 1) + 4), status, data);
      check_offsets(k, status, data, lane_lag[k], "power-up");
    end

    traffic = 1;

    // ctrl reset alone in mid-traffic: no symbol may be lost and the settings must read back
    if ($value$plusargs("ctrl_reset_us=%f", ctrl_reset_us))
      fork
        begin
          logic [7:0]  reset_status;
          logic [31:0] reset_data;
          while ($realtime < ctrl_reset_us * 1.0e6) #(1.0e6);
          host_write(16'h0005, 32'h1);
          write_event("domain_reset", -1, "0");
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
          write_event("domain_reset", -1, "2");
        end
      join_none

    // DOMAIN RESETS OVER THE HOST PORT
    // A requested reset lasts 16 ctrl cycles and ends about 19 cycles after
    // the write, while the next transaction reaches its access at least 56
    // cycles later at the port's SCK limit. The read and the write therefore
    // follow the reset as closely as the port allows, and each check prints
    // its distance from the end.
    if (proc_reset_us > 0.0)
      fork
        begin
          wait_until(proc_reset_us);
          host_write(16'h0005, 32'h2);
          write_event("domain_reset", -1, "1");
          for (int k = 0; k < 3; k++) cells_before_reset[k] = decoder.sector_cells[k];
          after_reset(0, -1, 16'h0015, 16'h0010, control[0]);
        end
      join_none

    if (link_reset_us > 0.0)
      fork
        begin
          wait_until(link_reset_us);
          host_write(16'h0005, 32'h4);
          write_event("domain_reset", -1, "2");
          after_reset(1, -1, 16'h000A, 16'h0006, 32'h1);
        end
      join_none

    // The sector tasks are forked one by one, because a fork inside a loop
    // does not keep its own copy of the loop index in Verilator.
    fork
      sector_events(0);
      sector_events(1);
      sector_events(2);
    join_none

    // link_enable low and back high
    if (link_disable_us > 0.0)
      fork
        begin
          wait_until(link_disable_us);
          host_write(16'h0006, 32'h0);
          write_event("link_disable", -1);
          wait_until(link_disable_us + link_disable_length);
          host_write(16'h0006, 32'h1);
          write_event("link_enable", -1);
        end
      join_none

    // traffic until every symbol is in, or the input has long ended
    for (int k = 0; k < 3; k++)
      if (sample_count(k) / 89.6 + 1500.0 > timeout_us) timeout_us = sample_count(k) / 89.6 + 1500.0;
    while (!(decoder.all_done() && free_sectors_done()) && $realtime < timeout_us * 1.0e6) begin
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

  // EVENT HELPERS
  task automatic sector_events(int k);
    if (converter_reset_us[k] > 0.0) begin
      logic [7:0]  earlier_status;
      logic [31:0] earlier;
      int          mark;
      realtime     written;
      wait_until(converter_reset_us[k] - 10.0);
      host_read(16'(16 * (k + 1) + 4), earlier_status, earlier);
      wait_until(converter_reset_us[k]);
      mark = cfg_starts[k];
      host_write(16'h0005, 32'(1 << (4 + k)));
      write_event("domain_reset", k, $sformatf("%0d", 4 + k));
      if (short_reset_frame[k] > 0) begin
        reset_in_transfer(k, mark, short_reset_frame[k], written);
        capture_retrained(k, earlier_status, earlier, 2, written);
      end else begin
        written = $realtime;
        // a converter register that the model ignores
        after_reset(2 + k, k, 16'(16 * (k + 1) + 4), 16'h0008, {2'(k), 1'b0, 8'b0, 13'h014, 8'h00});
        capture_retrained(k, earlier_status, earlier, 1, written);
      end
    end

    if (sector_reset_us[k] > 0.0) begin
      wait_until(sector_reset_us[k]);
      host_write(16'(16 * (k + 1) + 1), 32'h1);
      write_event("sector_reset", k);
      wait_until(sector_reset_us[k] + sector_reset_length[k]);
      host_write(16'(16 * (k + 1) + 1), 32'h0);
      write_event("sector_release", k);
      after_reset(5 + k, k, 16'(16 * (k + 1) + 3), 16'(16 * (k + 1)), control[k]);
    end

    // A restart after a clock fault ends at a cycle that reset_ctrl's restart
    // sequence makes known, so one access is placed on the first cycle: a read
    // of SECTOR_STATUS for converter 0, of CAPTURE_STATUS for converter 1 and a
    // SECTOR_CONTROL write for converter 2.
    if (clock_restart[k]) first_cycle_access(k);
  endtask

  // A sector judged by resume.py is done once the latency limit has passed
  // since its converter sent the last word of its file.
  longint file_end_ps [3] = '{-1, -1, -1};

  function automatic bit free_sectors_done();
    for (int k = 0; k < 3; k++)
      if (disturbed[k]) begin
        if (file_end_ps[k] < 0 && sent_count(k) >= sample_count(k)) file_end_ps[k] = longint'($realtime);
        if (file_end_ps[k] < 0 || $realtime < file_end_ps[k] + (LATENCY_US + 20.0) * 1.0e6) return 0;
      end
    return 1;
  endfunction

  task automatic wait_until(real us);
    while ($realtime < us * 1.0e6) #(0.1e6);
  endtask

  // Read one register and write another as soon as the port allows after a
  // reset of domain d (index of end_cycle) ends. The outcomes follow the busy
  // rules of the interface note for the distance reached.
  task automatic after_reset(int d, int sector, logic [15:0] read_address, logic [15:0] write_address,
                             logic [31:0] write_data);
    logic [7:0]  read_status, write_status;
    logic [31:0] read_data, back;
    longint      read_cycle, write_cycle;
    string       name;
    name = d == 0 ? "proc" : d == 1 ? "link gear" : d < 5 ? $sformatf("converter %0d", sector)
         : $sformatf("sector %0d", sector);

    host_read(read_address, read_status, read_data);
    read_cycle = access_cycle;
    read_status[2] = 1'b0;
    host_write(write_address, write_data);
    write_cycle = access_cycle;
    host_status(write_status);
    wait (end_cycle[d] >= 0);
    $display("%s reset: read of %04h %0d ctrl cycles and write of %04h %0d cycles after the first cycle out of reset",
             name, read_address, read_cycle - end_cycle[d], write_address, write_cycle - end_cycle[d]);

    case (d)
      // proc: CELLS_SENT is cleared, busy until a fresh copy lands
      0: check((read_status == 8'h01 || read_status == 8'h00) && read_data == 0,
               $sformatf("proc reset: CELLS_SENT 0 right after it reads %08h, status %02h (busy or zero)", read_data,
                         read_status));
      // link gear: LINK_CUTS likewise
      1: check((read_status == 8'h01 || read_status == 8'h00) && read_data == 0,
               $sformatf("link gear reset: LINK_CUTS right after it reads %08h, status %02h (busy or zero)", read_data,
                         read_status));
      // converter: CAPTURE_STATUS answers once the domains run, not yet aligned, no slip, no offsets
      2, 3, 4: check(read_status == 8'h00 && !read_data[31] && read_data[28:16] == 0 && read_data[7:0] == 0,
                     $sformatf("converter %0d reset: CAPTURE_STATUS right after it reads %08h, status %02h", sector,
                               read_data, read_status));
      // sector: SECTOR_STATUS busy or answered, never a stale value
      default: check(read_status == 8'h01 && read_data == 0 || read_status == 8'h00,
                     $sformatf("sector %0d reset: SECTOR_STATUS right after it reads %08h, status %02h", sector,
                               read_data, read_status));
    endcase

    // The write must be taken, proc being out of reset and no transfer in
    // flight, so the status command shows no REFUSED.
    host_read(write_address, read_status, back);
    check(!write_status[2] && (write_address == 16'h0008 || back == write_data),
          $sformatf("%s reset: write of %08h to %04h right after it taken (status command %02h, reads %08h)", name,
                    write_data, write_address, write_status, back));
  endtask

  // Forecast of the first cycle with converter k's and sector k's holds low,
  // from reset_ctrl's restart sequence: 4,480 cycles in C_WAIT, then five
  // steps of 9 cycles, and the holds fall one cycle after C_RUN.
  function automatic longint restart_end(int k, int state, int timer);
    if (state == 1) return ctrl_cycle + (4480 - timer) + 1 + 46;
    if (state >= 2 && state <= 6) return ctrl_cycle - timer + 9 * (6 - state) + 10;
    return -1;
  endfunction

  bit          first_access_done [3] = '{0, 0, 0};

  // With GEAR_CHECK (run.sh defines it when reset_ctrl has that state) the
  // restart ends after two gear clock toggles, at no cycle known in advance.
  // The holds fall three ctrl cycles after the second toggle enters its
  // synchronizer, which is just the lead that the host port needs, so SCK
  // rises in that cycle.
`ifdef GEAR_CHECK
  for (genvar k = 0; k < 3; k++) begin : g_gear_fire
    assign gear_fire[k] = dut.reset_control.g_converter[k].state == 7 && dut.reset_control.g_converter[k].gear_seen
                          && dut.reset_control.g_converter[k].sync_gear_toggle.stage_meta
                             != dut.reset_control.g_converter[k].gear_toggle_sync;
  end
`else
  assign gear_fire = '0;
`endif
  logic [3:0]  restart_state [3];
  logic [12:0] restart_timer [3];

  for (genvar k = 0; k < 3; k++) begin : g_restart
    assign restart_state[k] = 4'(dut.reset_control.g_converter[k].state);
    assign restart_timer[k] = 13'(dut.reset_control.g_converter[k].timer);
  end

  task automatic first_cycle_access(int k);
    longint      target;
    int          state, timer;
    logic [7:0]  status_byte, write_status;
    logic [31:0] value;
    string       what;

    // wait for the clock's return, then until the restart is 600 cycles from its steps
    forever begin
      @(posedge ref_clk);
      #(1000);
      state = int'(restart_state[k]);
      timer = int'(restart_timer[k]);
      if (window_from[k] >= 0 && $realtime > window_from[k] && state == 1 && timer >= 4480 - 600) break;
    end
    target = restart_end(k, state, timer);
`ifdef GEAR_CHECK
    target = -1;
`endif
    $display("%.3f us: converter %0d restart forecast to end in ctrl cycle %0d, now %0d", $realtime / 1.0e6, k, target,
             ctrl_cycle);
    host_status(write_status);

    case (k)
      0: begin
        raise_gear = k;
        host_read(16'h0013, status_byte, value, target < 0 ? -2 : target - 3);
        what = $sformatf("SECTOR_STATUS 0 reads %08h, status %02h (busy)", value, status_byte);
        check(status_byte == 8'h01 && value == 0 && access_cycle == end_cycle[2] && (target < 0 || end_cycle[2] == target),
              $sformatf("converter 0 restart: read in cycle %0d, first cycle out of reset %0d (forecast %0d): %s",
                        access_cycle, end_cycle[2], target, what));
      end
      1: begin
        raise_gear = k;
        host_read(16'h0024, status_byte, value, target < 0 ? -2 : target - 3);
        what = $sformatf("CAPTURE_STATUS 1 reads %08h, status %02h (answers, bits 31:16 and 7:0 zero, not training)",
                         value, status_byte);
        check(status_byte == 8'h00 && value[31:16] == 0 && value[7:0] == 0 && access_cycle == end_cycle[3]
              && (target < 0 || end_cycle[3] == target),
              $sformatf("converter 1 restart: read in cycle %0d, first cycle out of reset %0d (forecast %0d): %s",
                        access_cycle, end_cycle[3], target, what));
      end
      default: begin
        longint write_cycle;
        raise_gear = k;
        host_write(16'h0030, control[2], target < 0 ? -2 : target - 3);
        write_cycle = access_cycle;
        host_status(write_status);
        host_read(16'h0030, status_byte, value);
        check(write_status == 8'h00 && value == control[2] && write_cycle == end_cycle[4] && (target < 0 || end_cycle[4] == target),
              $sformatf("converter 2 restart: SECTOR_CONTROL 2 written in cycle %0d, first cycle out of reset %0d (forecast %0d), status command %02h, reads %08h",
                        write_cycle, end_cycle[4], target, write_status, value));
      end
    endcase
    first_access_done[k] = 1;
  endtask

  // CONFIGURATION FRAMES
  // Every frame to converter k at the pins: its start cycle and, for a
  // complete write frame, its address and data.
  int          cfg_starts [3] = '{0, 0, 0};
  longint      cfg_start_cycle [3] = '{-1, -1, -1};
  logic [20:0] cfg_frames [3][$];

  for (genvar k = 0; k < 3; k++) begin : g_cfg_frames
    logic [23:0] shift;
    int          bits = 0;

    always @(negedge cfg_cs_n[k]) begin
      cfg_starts[k]++;
      cfg_start_cycle[k] = ctrl_cycle;
      bits = 0;
    end

    always @(posedge cfg_sclk)
      if (!cfg_cs_n[k]) begin
        shift = {shift[22:0], cfg_sdio};
        bits++;
      end

    always @(posedge cfg_cs_n[k])
      if (bits == 24 && !shift[23]) cfg_frames[k].push_back(shift[20:0]);
  end

  function automatic logic [20:0] entry_write(int n);
    case (n)
      0:       return {13'h019, 8'h80};
      1:       return {13'h01A, 8'hE3};
      2:       return {13'h00D, 8'h08};
      default: return {13'h0FF, 8'h01};
    endcase
  endfunction

  // A second DOMAIN_RESET write of converter k lands 60 ctrl cycles into the
  // n-th entry write of the retraining, so the 16-cycle reset ends while the
  // sequencer's transfer is still on the bus. The transfer finishes, and the
  // next four writes to the converter must be the entry sequence from its
  // first write.
  task automatic reset_in_transfer(int k, int mark, int n, output realtime written);
    logic [7:0]  status_byte;
    logic [31:0] word, value;
    longint      frame_start, frame_end, landed;
    int          held, waited;
    bit          in_order;
    string       writes;

    word = 32'(1 << (4 + k));
    spi_begin(8'h02);
    for (int d = 3; d >= 0; d--) spi_out(4'(16'h0005 >> (4 * d)));
    for (int d = 7; d >= 1; d--) spi_out(word[4 * d +: 4]);
    wait (cfg_starts[k] >= mark + n);
    frame_start = cfg_start_cycle[k];
    held = cfg_frames[k].size();
    raise_cycle = frame_start + 57;
    spi_out(word[3:0]);
    written = $realtime;
    spi_end();
    write_event("domain_reset", k, $sformatf("%0d", 4 + k));
    landed = access_cycle;
    if (!cfg_cs_n[k]) @(posedge cfg_cs_n[k]);
    frame_end = ctrl_cycle;
    check(cfg_starts[k] == mark + n && landed >= frame_start + 58 && landed <= frame_start + 64
          && end_cycle[2 + k] > landed && end_cycle[2 + k] < frame_end,
          $sformatf("converter %0d short reset: write %0d to the converter from cycle %0d to %0d, reset written in cycle %0d, first cycle out of reset %0d",
                    k, cfg_starts[k] - mark, frame_start, frame_end, landed, end_cycle[2 + k]));

    // once the transfer has finished the converter is in training again
    host_read(16'(16 * (k + 1) + 4), status_byte, value);
    check(status_byte == 8'h00 && value[30] && !value[31] && value[28:16] == 0,
          $sformatf("converter %0d short reset: CAPTURE_STATUS %0d ctrl cycles after the transfer reads %08h, status %02h (training)",
                    k, access_cycle - frame_end, value, status_byte));

    waited = 0;
    while (cfg_frames[k].size() < held + 5 && waited < 400) begin
      #(1.0e6);
      waited++;
    end
    in_order = cfg_frames[k].size() >= held + 5 && cfg_frames[k][held] == entry_write(n - 1);
    writes = "";
    for (int w = 0; w < 5 && held + w < cfg_frames[k].size(); w++) begin
      writes = {writes, $sformatf(" %03h: %02h", cfg_frames[k][held + w][20:8], cfg_frames[k][held + w][7:0])};
      if (w > 0 && cfg_frames[k][held + w] != entry_write(w - 1)) in_order = 0;
    end
    check(in_order, $sformatf("converter %0d short reset: writes at the pins from the one it landed in:%s", k, writes));
  endtask

  // Each lane's skew against lane 0 is (offset of the lane - offset of lane 0)
  // mod 6, read as -3 to +2, so a lane one bit late against lane 0 reads -1.
  task automatic check_offsets(int k, logic [7:0] status_byte, logic [31:0] value, int lag [4], string what);
    int    skew, expected;
    bit    right, differ;
    string offsets;
    right = status_byte == 8'h00 && value[31] && value[29];
    differ = 0;
    offsets = "";
    for (int l = 0; l < 4; l++) begin
      skew = (int'(value[3 * l + 16 +: 3]) - int'(value[18:16]) + 6) % 6;
      if (skew >= 3) skew -= 6;
      expected = lag[0] - lag[l];
      if (value[3 * l + 16 +: 3] > 3'd5 || skew != expected) right = 0;
      if (value[3 * l + 16 +: 3] != value[18:16]) differ = 1;
      offsets = {offsets, $sformatf(" %0d (skew %0d, expected %0d)", value[3 * l + 16 +: 3], skew, expected)};
    end
    check(right && value[28] == differ,
          $sformatf("converter %0d %s: CAPTURE_STATUS %08h, status %02h, lane offsets%s, bit 28 %0d", k, what, value,
                    status_byte, offsets, value[28]));
  endtask

  // CAPTURE_STATUS k is read until the converter is trained again after its
  // reset. Bits 28:16 must read zero whenever bit 31 is clear. A lane that
  // slipped before the reset is one bit later than its lag.
  task automatic capture_retrained(int k, logic [7:0] earlier_status, logic [31:0] earlier, int resets,
                                  realtime written);
    logic [7:0]  status_byte;
    logic [31:0] value;
    int          reads, stray;
    int          lag [4];

    reads = 0;
    stray = 0;
    do begin
      host_read(16'(16 * (k + 1) + 4), status_byte, value);
      reads++;
      if (status_byte != 8'h00 || (!value[31] && value[28:16] != 0)) begin
        if (stray < 3)
          $display("%.3f us: converter %0d: CAPTURE_STATUS reads %08h, status %02h", $realtime / 1.0e6, k, value,
                   status_byte);
        stray++;
      end
    end while (!(status_byte == 8'h00 && value[31] && value[29]) && $realtime - written < 500.0e6);

    check(status_byte == 8'h00 && value[31] && value[29],
          $sformatf("converter %0d reset: CAPTURE_STATUS reads %08h (aligned and trained) %.1f us after the last reset write",
                    k, value, ($realtime - written) / 1.0e6));
    check(stray == 0, $sformatf("converter %0d reset: %0d of %0d CAPTURE_STATUS reads not answered or with bits 28:16 set while bit 31 is clear",
                                k, stray, reads));
    lag = lane_lag[k];
    if (slip_lane[k] >= 0 && slip_us[k] < converter_reset_us[k]) lag[slip_lane[k]] += 1;
    check_offsets(k, status_byte, value, lag, "reset");
    check(earlier_status == 8'h00 && value[15:8] == earlier[15:8] + 8'(resets),
          $sformatf("converter %0d reset: trainings counted %0d before %0d resets, %0d after", k, earlier[15:8], resets,
                    value[15:8]));
  endtask

  function automatic longint abs_cycles(longint value);
    return value < 0 ? -value : value;
  endfunction

  // FINAL CHECKS
  task automatic finish_checks();
    real worst, value;
    int  worst_sector, worst_symbol;

    // symbols
    decoder.close_all();
    $display("RATE symbols=%0d bins=%0d first_us=%.3f last_us=%.3f gbps=%.4f", decoder.complete_symbols,
             1344 * decoder.complete_symbols, decoder.first_complete_ps / 1.0e6, decoder.last_complete_ps / 1.0e6,
             decoder.last_complete_ps > decoder.first_complete_ps
             ? 48.0 * 1344 * decoder.complete_symbols / ((decoder.last_complete_ps - decoder.first_complete_ps) / 1.0e3)
             : 0.0);
    // With the noise field every sector that the decoder judges has the
    // model's noise words, and 12 are compared in every cell it checks.
    if (NOISE) begin
      $display("noise words compared with the model: %0d", decoder.noise_words_checked);
      for (int k = 0; k < 3; k++)
        check(disturbed[k] || decoder.noise_given[k], $sformatf("sector %0d: noise words of the model given", k));
      check(decoder.noise_words_checked > 0, $sformatf("%0d noise words compared", decoder.noise_words_checked));
    end
    for (int k = 0; k < 3; k++) begin
      check(decoder.expected_symbols[k] > 0, $sformatf("sector %0d: %0d symbols expected", k,
                                                      decoder.expected_symbols[k]));
      if (disturbed[k]) begin
        $display("sector %0d: disturbed, %0d good cells received, judged by resume.py", k, decoder.sector_cells[k]);
        continue;
      end
      check(decoder.symbols_failed[k] == 0
            && decoder.symbols_matched[k] + decoder.symbols_incomplete[k] == decoder.expected_symbols[k]
            && (link_reset_cells > 0 || link_reset_us > 0.0 || link_disable_us > 0.0
                || decoder.symbols_incomplete[k] == 0),
            $sformatf("sector %0d: %0d of %0d symbols bit for bit, %0d failed, %0d incomplete", k,
                      decoder.symbols_matched[k], decoder.expected_symbols[k], decoder.symbols_failed[k],
                      decoder.symbols_incomplete[k]));
    end
    // A link gear or proc reset may cut the cell on the wire. After a link gear
    // reset the decoder parses the two alignment groups that make its new lock
    // at the old phase, and they count as unknown.
    check(decoder.duplicate_cells == 0 && decoder.cells_unexpected == 0 && decoder.cells_other_format == 0
          && decoder.unknown_groups <= (link_reset_us > 0.0 ? 2 : 0)
          && decoder.cells_bad <= (link_reset_cells > 0 || link_reset_us > 0.0 || proc_reset_us > 0.0 ? 1 : 0),
          $sformatf("link: %0d good cells, %0d bad, %0d of another format, %0d repeated or out of order, %0d unexpected, %0d unknown groups",
                    decoder.cells_good, decoder.cells_bad, decoder.cells_other_format, decoder.duplicate_cells,
                    decoder.cells_unexpected, decoder.unknown_groups));
    check(decoder.locks == (link_reset_cells > 0 || link_reset_us > 0.0 ? 2 : 1),
          $sformatf("link aligned %0d times", decoder.locks));

    // capture: one pattern request at power-up and one per retraining that a fault causes
    for (int k = 0; k < 3; k++) begin
      check(capture_errors[k] == 0 && pattern_requests(k) == 1 + restarts_due[k]
            && capture_resyncs[k] == restarts_due[k],
            $sformatf("converter %0d: %0d pairs captured, %0d wrong, %0d pattern requests (%0d due), %0d restarts followed, %0d pairs inside the fault window wrong, %0d file pairs skipped",
                      k, capture_words[k], capture_errors[k], pattern_requests(k), 1 + restarts_due[k],
                      capture_resyncs[k], capture_excused[k], capture_lost[k]));
      if (clock_restart[k]) begin
        check(end_ps[5 + k] > window_from[k],
              $sformatf("converter %0d: sector %0d held in reset after the clock fault at %.1f us and released at %.1f us",
                        k, k, window_from[k] / 1.0e6, end_ps[5 + k] / 1.0e6));
        check(first_access_done[k], $sformatf("converter %0d: access in the first cycle after the restart made", k));
      end
    end

    // R1: T2's last sample at the pins to W ready, per frame
    for (int k = 0; k < 3; k++) begin
      int missing;
      if (disturbed[k]) continue;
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

    // front end latency, with the estimate path from T2's window end beside it
    for (int k = 0; k < 3; k++) begin
      int     missing, lag_least, lag_most;
      longint worst_bins, worst_ready, lead_cycles;
      if (disturbed[k]) begin
        if (peak_lag >= 0 && lag_sectors[k])
          check(0, $sformatf("peak lag sector %0d: not measured on a disturbed sector", k));
        continue;
      end
      case (k)
        0: missing = t2_count[k] - g_front_end[0].frame;
        1: missing = t2_count[k] - g_front_end[1].frame;
        default: missing = t2_count[k] - g_front_end[2].frame;
      endcase
      worst = 0.0;
      worst_bins = -1;
      worst_ready = -1;
      lead_cycles = 0;
      lag_least = 1 << 30;
      lag_most = -(1 << 30);
      for (int f = 0; f < t2_count[k] && f < 64; f++) begin
        longint window, last_bin, ready;
        int     lag;
        if (f >= t2_count[k] - missing) break;
        value = (t2_take_ps[k][f] - sent_ps(k, t2_index[k][f])) / 1.0e3;
        if (value > worst) worst = value;

        // T2's window is the one whose last take lies nearest to the take of T2's last sample
        window = -1;
        lag = 0;
        foreach (window_end_cycle[k][i])
          if (window < 0 || abs_cycles(window_end_cycle[k][i] - t2_take_cycle[k][f])
                            < abs_cycles(window - t2_take_cycle[k][f])) begin
            window = window_end_cycle[k][i];
            lag = 128 - int'(t2_take_number[k][f] - window_end_take[k][i]);
          end
        last_bin = -1;
        for (int a = 0; a < 2; a++) begin
          longint done;
          done = -1;
          foreach (bins_done_cycle[k][a][i])
            if (done < 0 && window >= 0 && bins_done_cycle[k][a][i] > window) done = bins_done_cycle[k][a][i];
          if (done < 0) last_bin = -2;
          else if (last_bin != -2 && done > last_bin) last_bin = done;
        end
        ready = -1;
        foreach (w_ready_cycle[k][i])
          if (ready < 0 && window >= 0 && w_ready_cycle[k][i] > window) ready = w_ready_cycle[k][i];
        if (window < 0 || last_bin < 0 || ready < 0) begin
          missing++;
          continue;
        end
        if (last_bin - window > worst_bins) worst_bins = last_bin - window;
        if (ready - window > worst_ready) worst_ready = ready - window;
        if (t2_take_cycle[k][f] - window > lead_cycles) lead_cycles = t2_take_cycle[k][f] - window;
        if (lag < lag_least) lag_least = lag;
        if (lag > lag_most) lag_most = lag;
        $display("sector %0d frame %0d estimate path: T2 window take at %.3f us, last bin %0d cycles and W ready %0d cycles after it, T2's last sample taken %0d cycles after it, c = %0d",
                 k, f, (t2_take_ps[k][f] - (t2_take_cycle[k][f] - window) * 1.0e6 / PROC_MHZ) / 1.0e6,
                 last_bin - window, ready - window, t2_take_cycle[k][f] - window, lag);
      end
      check(t2_count[k] > 0 && missing == 0 && untimed_words[k] == 0 && worst <= front_end_limit_ns,
            $sformatf("front end sector %0d: T2 last sample at the pins to its take by the timing unit, worst %.0f ns over %0d frames, %0d not measured, %0d output words without a take 13 cycles before (limit %.0f ns)",
                      k, worst, t2_count[k], missing, untimed_words[k], front_end_limit_ns));
      $display("sector %0d estimate path: from the take of T2's window end, last bin of T2 worst %0d cycles, W ready worst %0d cycles at %.2f MHz, T2's last sample taken up to %0d cycles later",
               k, worst_bins, worst_ready, PROC_MHZ, lead_cycles);

      // A third read ends about 8,250 cycles after the window and a second one
      // about 6,200, so a drifted alignment shows up here.
      if (wait_sectors[k])
        check(worst_bins >= 8200,
              $sformatf("worst wait sector %0d: last bin of T2 %0d cycles after T2's window end, at least 8200 when its engine reads it third",
                        k, worst_bins));

      // T2's window ends 128 - c takes before the take of T2's last sample,
      // so c = 128 puts the window end on that take.
      if (peak_lag >= 0 && lag_sectors[k])
        check(t2_count[k] > 0 && missing == 0 && lag_least == peak_lag && lag_most == peak_lag,
              $sformatf("peak lag sector %0d: timing peak %0d to %0d samples behind the first path at T2 over %0d frames, %0d not measured (case requires %0d)",
                        k, lag_least, lag_most, t2_count[k], missing, peak_lag));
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
        if (disturbed[k]) continue;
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
      // where the link may drop cells, a symbol that lost its last cell has no time
      if (!(disturbed[0] && disturbed[1] && disturbed[2]))
        check(received > 0 && (missing == 0 || decoder.allow_gaps) && worst <= LATENCY_US,
              $sformatf("latency: last sample at the pins to last bin on the link, worst %.1f us (sector %0d symbol %0d) over %0d symbols, %0d not received (limit %.1f us)",
                        worst, worst_sector, worst_symbol, received, missing, LATENCY_US));
    end

    // first data symbol of a sector named by +first_data_us<k>
    for (int k = 0; k < 3; k++) begin
      real limit_us;
      if (disturbed[k] || !$value$plusargs($sformatf("first_data_us%0d=%%f", k), limit_us)) continue;
      value = decoder.symbol_done_ps[k][0] > 0 ? (decoder.symbol_done_ps[k][0] - sent_ps(k, 0)) / 1.0e6 : -1.0;
      check(value >= 0.0 && value <= limit_us,
            $sformatf("first data sector %0d: first file sample at the pins to the last bin of the first data symbol on the link, %.1f us (limit %.1f us)",
                      k, value, limit_us));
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
    if (link_disable_us > 0.0) begin
      int lost;
      lost = 0;
      for (int k = 0; k < 3; k++) lost += 28 * decoder.expected_symbols[k] - decoder.sector_cells[k];
      check(status == 8'h00 && data[31:16] == lost && lost > 0 && decoder.cells_bad == 0,
            $sformatf("link_enable low: %0d cells expected and not received, %0d counted as dropped, %0d symbols absent, %0d cut",
                      lost, data[31:16], decoder.symbols_absent, decoder.cells_bad));
      data[31:16] = '0;
    end
    if (link_reset_us > 0.0) begin
      check(status == 8'h00 && data[31:16] >= decoder.missing_cells + 28 * decoder.symbols_absent
            && data[31:16] <= decoder.missing_cells + 28 * decoder.symbols_absent + 2,
            $sformatf("R3: after a link gear reset, %0d cells missing from symbols that arrived in part, %0d symbols absent, %0d counted as dropped",
                      decoder.missing_cells, decoder.symbols_absent, data[31:16]));
      data[31:16] = '0;
    end
    if (link_reset_cells > 0) begin
      check(status == 8'h00 && data[31:16] >= decoder.missing_cells && data[31:16] <= decoder.missing_cells + 2,
            $sformatf("R3: after a link gear reset, %0d cells missing from symbols that arrived in part, %0d counted as dropped, %0d symbols absent",
                      decoder.missing_cells, data[31:16], decoder.symbols_absent));
      data[31:16] = '0;
    end
    check(status == 8'h00 && data == 32'h0, $sformatf("R9: LINK_STATUS %08h (link drops, format drops), status %02h",
                                                      data, status));
    // A sector that was reset or retrained may drop an open cell and samples.
    for (int k = 0; k < 3; k++) begin
      string note;
      note = restarted[k] ? " (drops allowed)" : "";
      host_read(16'(16 * (k + 1) + 3), status, data);
      check(status == 8'h00 && (restarted[k] || data[15:0] == 16'h0),
            $sformatf("R9 sector %0d: SECTOR_STATUS %08h, status %02h%s", k, data, status, note));
      host_read(16'(16 * (k + 1) + 2), status, data);
      check(status == 8'h00 && (restarted[k] || data[15:0] == 16'(refused[k])),
            $sformatf("sector %0d: SAMPLE_DROPS %08h (%0d decimator outputs refused in the run), status %02h%s",
                      k, data, refused[k], status, note));
    end

    // CELLS_SENT against the cells the decoder took, since the proc reset if
    // there was one. A link gear reset may count up to 2 received cells as dropped.
    for (int k = 0; k < 3; k++) begin
      int seen;
      seen = decoder.sector_cells[k] - cells_before_reset[k];
      host_read(16'(16 * (k + 1) + 5), status, data);
      check(status == 8'h00 && data <= seen && data + (link_reset_us > 0.0 || link_reset_cells > 0 ? 2 : 0) >= seen,
            $sformatf("sector %0d: CELLS_SENT %0d, status %02h, %0d good cells received", k, data, status, seen));
    end

    // LINK_CUTS against the cut cells seen, where no link gear reset cleared it
    if (link_reset_us == 0.0 && link_reset_cells == 0) begin
      host_read(16'h000A, status, data);
      check(status == 8'h00 && data[15:0] == decoder.cells_bad,
            $sformatf("LINK_CUTS %0d, status %02h, %0d cells with a bad CRC", data[15:0], status, decoder.cells_bad));
    end

    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
