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
  real ppm_now = OFFSET_PPM;
  bit  stopped = 0;                         // clock loss for reset tests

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

  function automatic real half_period();
    ppm_now = OFFSET_PPM + WANDER_PPM * $sin(2.0 * 3.14159265358979 * $realtime / (WANDER_US * 1.0e6));
    return HALF_BIT_PS / (1.0 + ppm_now * 1.0e-6);
  endfunction

  initial begin
    logic [11:0] ch0, ch1;
    bit          data_word;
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
      data_word = 0;
      if (pattern_mode) begin
        ch0 = train_probe ? PATTERN : pattern_value;
        ch1 = train_probe ? PATTERN : pattern_value;
      end else if (data_started && next_sample < sample_count) begin
        {ch0, ch1} = samples[next_sample];
        data_word = 1;
      end else begin
        ch0 = '0;
        ch1 = '0;
      end
      if (pattern_mode && !data_started && pattern_requests > 0) data_started = 1;
      for (int b = 0; b < 6; b++) begin
        half = half_period();
        lanes = {ch1[5 - b], ch1[11 - b], ch0[5 - b], ch0[11 - b]};
        fco   = b < 3;
        #(half);
        dco = (b % 2) == 0;
        #(half);
      end
      if (data_word) begin
        sent_ps[next_sample] = longint'($realtime);
        next_sample++;
      end
      words_sent++;
    end
  end

endmodule
