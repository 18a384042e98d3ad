// Dual converter model: LVDS lanes, bit and frame clocks from a sample file, with a drifting clock.
`timescale 1ps / 1fs
module adc_bfm #(
  parameter int  INDEX      = 0,
  parameter real OFFSET_PPM = 0.0,
  parameter real WANDER_PPM = 0.0,          // peak of the slow phase drift
  parameter real WANDER_US  = 100.0,        // period of the drift
  parameter real START_NS   = 2000.0,       // bit clock starts
  parameter real CONFIG_NS  = 1500.0,       // configuration bus write of the test mode
  parameter int  MAX_SAMPLES = 1 << 21
) (
  input  logic       train_req,             // from the capture unit, used only with +train_probe
  input  logic       cfg_sclk,
  input  logic       cfg_cs_n,
  input  logic       cfg_sdio,
  output logic       dco,
  output logic       fco,
  output logic [3:0] lanes
);

  localparam real         HALF_BIT_PS = 1.0e6 / (2.0 * 537.6);
  localparam logic [11:0] PATTERN     = 12'hE38;

  // SAMPLES
  logic [23:0] samples [MAX_SAMPLES];       // {ch0, ch1}
  int          sample_count = 0;
  longint      sent_ps [MAX_SAMPLES];       // end of the word at the pins

  // STATE
  bit  pattern_mode = 0;
  bit  data_started = 0;                    // normal output has followed a pattern once
  int  next_sample = 0;                     // file index of the next data word
  int  words_sent = 0;
  int  pattern_requests = 0;
  real offset_ppm = OFFSET_PPM;
  real wander_ppm = WANDER_PPM;
  real ppm_now = OFFSET_PPM;
  bit  stopped = 0;                         // clock loss for reset tests

  // FAULTS
  // Each fault is armed by its own plusarg with the converter index (as in
  // +clock_stop1=1200:20) and acts once. Plusarg times are in us.
  real halt_at_ps = -1.0, halt_length_ps = 0.0, restart_ps = 0.0;
  bit  halted = 0;                          // clocks and lanes held low
  bit  resumed = 0;                         // clocks have returned after a halt
  real dco_stop_at_ps = -1.0, dco_stop_length_ps = 0.0, dco_restart_ps = 0.0;
  bit  dco_held = 0;
  real dco_skip_at_ps = -1.0;
  int  error_lane = -1, error_bits = 0;
  real error_at_ps = 0.0;
  bit  error_started = 0;
  int  slip_lane = -1;
  real slip_at_ps = 0.0;
  bit  slipped = 0;
  logic late_bit = 0;                       // previous bit of the slipping lane
  int  lane_delay [4] = '{0, 0, 0, 0};      // bits, with +lane_lag
  logic [7:0] lane_history [4] = '{8'h00, 8'h00, 8'h00, 8'h00};

  function automatic void fault_event(string name, string detail = "");
    $display("EVENT %0d %s %0d%s", longint'($realtime), name, INDEX, detail);
  endfunction

  function automatic string fault_arg(string name);
    string text = "";
    void'($value$plusargs($sformatf("%s%0d=%%s", name, INDEX), text));
    return text;
  endfunction

  initial begin
    string text;
    real   first, second;
    int    lane, bits;

    text = fault_arg("clock_stop");
    if (text != "") begin
      if ($sscanf(text, "%f:%f", first, second) != 2 || first < 0.0 || second <= 0.0)
        $fatal(1, "converter %0d: +clock_stop%0d=%s is not start_us:length_us", INDEX, INDEX, text);
      halt_at_ps = first * 1.0e6;
      halt_length_ps = second * 1.0e6;
    end

    text = fault_arg("dco_stop");
    if (text != "") begin
      if ($sscanf(text, "%f:%f", first, second) != 2 || first < 0.0 || second <= 0.0)
        $fatal(1, "converter %0d: +dco_stop%0d=%s is not start_us:length_us", INDEX, INDEX, text);
      dco_stop_at_ps = first * 1.0e6;
      dco_stop_length_ps = second * 1.0e6;
    end

    text = fault_arg("dco_skip");
    if (text != "") begin
      if ($sscanf(text, "%f", first) != 1 || first < 0.0)
        $fatal(1, "converter %0d: +dco_skip%0d=%s is not us", INDEX, INDEX, text);
      dco_skip_at_ps = first * 1.0e6;
    end

    text = fault_arg("lane_errors");
    if (text != "") begin
      if ($sscanf(text, "%d:%f:%d", lane, first, bits) != 3 || lane < 0 || lane > 3 || first < 0.0 || bits < 1)
        $fatal(1, "converter %0d: +lane_errors%0d=%s is not lane:start_us:bits", INDEX, INDEX, text);
      error_lane = lane;
      error_at_ps = first * 1.0e6;
      error_bits = bits;
    end

    text = fault_arg("lane_slip");
    if (text != "") begin
      if ($sscanf(text, "%d:%f", lane, first) != 2 || lane < 0 || lane > 3 || first < 0.0)
        $fatal(1, "converter %0d: +lane_slip%0d=%s is not lane:us", INDEX, INDEX, text);
      slip_lane = lane;
      slip_at_ps = first * 1.0e6;
    end

    // Lanes 1 to 3 are late against lane 0 by the given bits, or early for a
    // negative value. Every lane is three bits later still, so that a lane
    // can lead lane 0.
    text = fault_arg("lane_lag");
    if (text != "") begin
      int lag [4];
      lag[0] = 0;
      if ($sscanf(text, "%d:%d:%d", lag[1], lag[2], lag[3]) != 3 || lag[1] < -2 || lag[1] > 3 || lag[2] < -2
          || lag[2] > 3 || lag[3] < -2 || lag[3] > 3)
        $fatal(1, "converter %0d: +lane_lag%0d=%s is not three lags of -2 to 3 bits", INDEX, INDEX, text);
      for (int l = 0; l < 4; l++) lane_delay[l] = 3 + lag[l];
      $display("converter %0d: lanes late against the bit clock by %0d %0d %0d %0d bits", INDEX, lane_delay[0],
               lane_delay[1], lane_delay[2], lane_delay[3]);
    end
  end

  function automatic logic [3:0] lane_skew(logic [3:0] bits);
    logic [3:0] late;
    for (int l = 0; l < 4; l++) begin
      lane_history[l] = {lane_history[l][6:0], bits[l]};
      late[l] = lane_history[l][lane_delay[l]];
    end
    return late;
  endfunction

  // lane faults act only on bits that reach the pins
  function automatic logic [3:0] lane_faults(logic [3:0] bits);
    if (slip_lane >= 0) begin
      logic current = bits[slip_lane];
      if (!slipped && $realtime >= slip_at_ps) begin
        slipped = 1;
        fault_event("lane_slip", $sformatf(" %0d", slip_lane));
      end
      if (slipped) bits[slip_lane] = late_bit;
      late_bit = current;
    end
    if (error_lane >= 0 && error_bits > 0 && $realtime >= error_at_ps) begin
      if (!error_started) begin
        error_started = 1;
        fault_event("lane_errors", $sformatf(" %0d %0d", error_lane, error_bits));
      end
      bits[error_lane] = !bits[error_lane];
      error_bits--;
    end
    return bits;
  endfunction

  // Called at the rising edge of every DCO cycle. A cycle is kept or left out
  // whole, so a stopped DCO is low and never makes a runt pulse.
  function automatic bit dco_cycle_runs();
    if (dco_stop_at_ps >= 0.0 && $realtime >= dco_stop_at_ps) begin
      dco_stop_at_ps = -1.0;
      dco_held = 1;
      dco_restart_ps = $realtime + dco_stop_length_ps;
      fault_event("dco_stop");
    end
    if (dco_held && $realtime >= dco_restart_ps) begin
      dco_held = 0;
      fault_event("dco_start");
    end
    if (dco_held) return 0;
    if (dco_skip_at_ps >= 0.0 && $realtime >= dco_skip_at_ps && !halted) begin
      dco_skip_at_ps = -1.0;
      fault_event("dco_skip");
      return 0;
    end
    return 1;
  endfunction

  initial begin
    string path;
    if ($value$plusargs($sformatf("conv%0d=%%s", INDEX), path)) begin
      $readmemh(path, samples);
      void'($value$plusargs($sformatf("nconv%0d=%%d", INDEX), sample_count));
    end
  end

  // CONFIGURATION PORT
  // 24-bit frames: read flag, two zero bits, 13-bit address, 8 data bits. The
  // test mode and pattern registers are shadowed until TRANSFER is written.
  // Reads are not answered.
  logic [23:0] cfg_shift;
  int          cfg_bits = 0;
  logic [7:0]  mode_shadow = 8'h00, pattern_low = 8'h00, pattern_high = 8'h00;
  logic [11:0] pattern_value = PATTERN;
  int          cfg_writes = 0;
  bit          train_probe = 0;

  initial train_probe = $test$plusargs("train_probe");

  always @(negedge cfg_cs_n) cfg_bits = 0;

  // a write takes effect on its 24th rising edge, so a cut frame changes nothing
  always @(posedge cfg_sclk)
    if (!cfg_cs_n) begin
      cfg_shift = {cfg_shift[22:0], cfg_sdio};
      cfg_bits++;
      if (cfg_bits == 24 && !cfg_shift[23] && !train_probe) begin
        cfg_writes++;
        case (cfg_shift[20:8])
          13'h00D: mode_shadow = cfg_shift[7:0];
          13'h019: pattern_low = cfg_shift[7:0];
          13'h01A: pattern_high = cfg_shift[7:0];
          13'h0FF:
            if (cfg_shift[0]) begin
              pattern_value = {pattern_high, pattern_low[7:4]};
              if (mode_shadow[3:0] == 4'h8 && !pattern_mode) pattern_requests++;
              pattern_mode = mode_shadow[3:0] == 4'h8;
            end
          default: ;
        endcase
      end
    end

  // With +train_probe the test mode follows the capture's request after the
  // configuration delay, for a top level whose capture sequencer is not in place.
  initial
    forever begin
      bit want;
      wait (train_probe);
      want = train_req === 1'b1;
      if (want != pattern_mode) begin
        #(CONFIG_NS * 1000.0);
        if ((train_req === 1'b1) == want) begin
          pattern_mode = want;
          if (want) pattern_requests++;
        end
      end else begin
        @(train_req);
      end
    end

  // +converter_ppm=<ppm> puts every converter at that fixed offset, without drift
  initial
    if ($value$plusargs("converter_ppm=%f", offset_ppm)) begin
      wander_ppm = 0.0;
      $display("converter %0d: clock offset %.1f ppm, no drift", INDEX, offset_ppm);
    end

  function automatic real half_period();
    ppm_now = offset_ppm + wander_ppm * $sin(2.0 * 3.14159265358979 * $realtime / (WANDER_US * 1.0e6));
    return HALF_BIT_PS / (1.0 + ppm_now * 1.0e-6);
  endfunction

  initial begin
    logic [11:0] ch0, ch1;
    logic [3:0]  bits;
    bit          data_word;
    bit          on_pins;
    bit          dco_runs;
    real         half;
    dco   = 0;
    fco   = 0;
    lanes = '0;
    #(START_NS * 1000.0);
    forever begin
      if (stopped) begin
        dco = 0;
        #(HALF_BIT_PS * 2.0);
        continue;
      end

      // clock stop and return
      // Both happen on a word boundary, where DCO and FCO are already low.
      // The converter keeps sampling while its clocks are stopped, so the
      // words of the stop are taken from the file but never sent, and the
      // file stays in time with the air signal after the return.
      if (halt_at_ps >= 0.0 && $realtime >= halt_at_ps) begin
        halt_at_ps = -1.0;
        halted = 1;
        restart_ps = $realtime + halt_length_ps;
        lanes = '0;
        fault_event("clock_stop");
      end
      if (halted && $realtime >= restart_ps) begin
        halted = 0;
        resumed = 1;
        fault_event("clock_start");
      end

      // word to send
      // Once the clocks have stopped, the pattern of a retrain replaces file
      // words instead of delaying the file, to keep it in time.
      data_word = 0;
      on_pins = !halted;
      if (pattern_mode) begin
        ch0 = train_probe ? PATTERN : pattern_value;
        ch1 = train_probe ? PATTERN : pattern_value;
        if ((halted || resumed) && data_started && next_sample < sample_count) begin
          data_word = 1;
          on_pins = 0;
        end
      end else if (data_started && next_sample < sample_count) begin
        {ch0, ch1} = samples[next_sample];
        data_word = 1;
      end else begin
        ch0 = '0;
        ch1 = '0;
      end
      if (pattern_mode && !data_started && pattern_requests > 0) data_started = 1;

      // bits
      for (int b = 0; b < 6; b++) begin
        half = half_period();
        bits = {ch1[5 - b], ch1[11 - b], ch0[5 - b], ch0[11 - b]};
        if (!halted) begin
          lanes = lane_skew(lane_faults(bits));
          fco   = b < 3;
        end
        #(half);
        if (b % 2 == 0) dco_runs = dco_cycle_runs();
        if (!halted && dco_runs) dco = (b % 2) == 0;
        #(half);
      end

      if (data_word) begin
        if (on_pins) sent_ps[next_sample] = longint'($realtime);
        next_sample++;
      end
      if (!halted) words_sent++;
    end
  end

endmodule
