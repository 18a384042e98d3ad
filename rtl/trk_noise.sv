// Noise-variance field of the tracking unit: per-bin state, error power, log-domain mean and the noise words.
module trk_noise
  import trk_tables::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         adv,                  // last phase of a slot
  input  logic         start_symbol,         // bin 0 of a main pass enters X0 on this adv
  input  logic [1:0]   modulation,           // of the symbol whose bin 0 enters X0
  input  logic         data_2,               // main-pass data bin in X2
  input  logic         data_7,
  input  logic         data_11,
  input  logic [10:0]  used_1,               // used index of the bin in X1
  input  logic [25:0]  state_word,           // noise store word of the bin in X0, on phases 2 and 3
  input  logic [107:0] w_word,               // W of the bin in X1 on phase 1
  input  logic [47:0]  s_7,                  // equalized values of X7
  input  logic [71:0]  d_9,                  // decisions of X9: layer 0 I and Q, layer 1 I and Q

  output logic         store_we,
  output logic [10:0]  store_waddr,
  output logic [25:0]  store_wdata,

  output logic         noise_valid,          // noise word of the quad whose first bin is in X7, on phase 1
  output logic [47:0]  noise_data
);

  localparam logic [5:0]  NO_ESTIMATE = 6'd63;
  localparam logic [12:0] STATE_TOP   = 13'd8191;

  // SLOT PHASE
  (* keep *) logic [1:0] phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) phase <= '0;
    else     phase <= phase + 2'd1;

  // DATA SYMBOL COUNT
  // c restarts at 1 on the first symbol after a reset or a change of
  // modulation, and saturates at 9, from where the shift stays at 4. The
  // modulation and its fold code are latched with c, because the control
  // takes the next symbol while the last bins of this one are still in the
  // pipeline.
  logic [3:0] count;
  logic [1:0] count_modulation;
  logic       no_estimate;
  logic [2:0] shift_k;
  logic [6:0] fold_third;                   // 27 plus the fold code

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count            <= '0;
      count_modulation <= '0;
    end else if (start_symbol) begin
      count_modulation <= modulation;
      if (count == '0 || modulation != count_modulation) count <= 4'd1;
      else if (count != 4'd9)                           count <= count + 4'd1;
    end

  always_ff @(posedge clk) begin
    no_estimate <= count <= 4'd8;
    shift_k     <= count >= 4'd9 ? 3'd4 : count >= 4'd5 ? 3'd3 : count >= 4'd3 ? 3'd2 : count == 4'd2 ? 3'd1 : 3'd0;
    case (count_modulation)
      2'd0:    fold_third <= 7'd73;
      2'd1:    fold_third <= 7'd66;
      2'd2:    fold_third <= 7'd60;
      default: fold_third <= 7'd54;
    endcase
  end

  // X1 STATE AND W OF THE BIN
  // The W word is folded in two steps, because a store word may have at
  // most a multiplexer in front of its first register.
  logic [25:0] state_1;
  logic [25:0] w_any;
  logic        w_zero_1, w_zero_2;

  always_ff @(posedge clk) begin
    if (adv) state_1 <= state_word;
    if (phase == 2'd1)
      for (int g = 0; g < 26; g++) w_any[g] <= |w_word[4 + 4 * g +: 4];
    if (phase == 2'd2) w_zero_1 <= ~|w_any;
  end

  // X2 CODE BEFORE THE CLAMP
  // floor((3 V - 6,912) / 256) is floor(3 V / 256) - 27, because 6,912 is 27 x 256.
  logic [6:0] third_2 [2];

  always_ff @(posedge clk)
    if (adv) begin
      for (int r = 0; r < 2; r++)
        third_2[r] <= 7'((15'(state_1[13 * (1 - r) +: 13]) + {1'b0, state_1[13 * (1 - r) +: 13], 1'b0}) >> 8);
      w_zero_2 <= w_zero_1;
    end

  // A code at or above the fold code F of the modulation is sent as 62, and
  // code 62 is above every F, so the upper clamp needs no test of its own.
  function automatic logic [5:0] code_of(input logic [6:0] third, input logic [6:0] fold);
    if (third < 7'd27)  return '0;
    if (third >= fold)  return 6'd62;
    return 6'(third - 7'd27);
  endfunction

  // NOISE WORDS
  // A bin's codes are final as it enters X3 and go into the word of its
  // quad. The issue keeps a quad's bins in consecutive slots, so the last
  // enters X3 no later than the first enters X7, and the word is pushed on
  // phase 1 of that X7, ahead of the first bin word.
  logic [11:0] codes;
  logic [35:0] gather;
  logic [1:0]  quad_in, quad_out;

  always_comb
    for (int r = 0; r < 2; r++)
      codes[6 * (1 - r) +: 6] = no_estimate || w_zero_2 ? NO_ESTIMATE : code_of(third_2[r], fold_third);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      quad_in     <= '0;
      quad_out    <= '0;
      noise_valid <= 1'b0;
    end else begin
      if (adv && data_2) quad_in <= quad_in + 2'd1;
      if (adv && data_7) quad_out <= quad_out + 2'd1;
      noise_valid <= phase == 2'd0 && data_7 && quad_out == '0;
    end

  always_ff @(posedge clk)
    if (adv && data_2) begin
      if (quad_in == 2'd3) noise_data <= {gather, codes};
      else                 gather <= {gather[23:0], codes};
    end

  // X8 AND X9 EQUALIZED VALUES
  logic [47:0] s_8, s_9;

  always_ff @(posedge clk)
    if (adv) begin
      s_8 <= s_7;
      s_9 <= s_8;
    end

  // X9 ERROR
  // e = sat16(16 s - d), one part per phase: layer 0 I and Q, then layer 1.
  logic signed [15:0] error;

  always_ff @(posedge clk) begin
    logic signed [11:0] s;
    logic signed [17:0] d;
    logic signed [18:0] e;
    case (phase)
      2'd0: begin s = s_9[47:36]; d = d_9[71:54]; end
      2'd1: begin s = s_9[35:24]; d = d_9[53:36]; end
      2'd2: begin s = s_9[23:12]; d = d_9[35:18]; end
      default: begin s = s_9[11:0]; d = d_9[17:0]; end
    endcase
    e = (19'(s) <<< 4) - 19'(d);
    if (&e[18:15] || ~|e[18:15]) error <= e[15:0];
    else                        error <= e[18] ? -16'sd32768 : 16'sd32767;
  end

  // POWER
  // The squares land on phase 3 of X9 and phases 0 to 2 of X10, so the
  // power of layer 0 is formed on phase 0 and that of layer 1 on phase 2.
  // It reaches 2^31 when both parts saturate at -2^15.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] square;               // below 2^31
  /* verilator lint_on UNUSEDSIGNAL */
  logic [30:0]        square_held;
  logic [31:0]        power;

  trk_mult square_mult (.clk, .a(18'(error)), .b(18'(error)), .p(square));

  always_ff @(posedge clk) begin
    if (phase[0]) square_held <= 31'(square);
    else          power <= 32'(square_held) + 32'(square);
  end

  // LOGARITHM
  // l = 256 n + T[x], n the leading one of p and x the five bits below it.
  // The highest non-zero byte is found first, with five bits of the byte
  // below it (zeros below bit 0), then the leading one within that byte.
  logic [12:0] window;
  logic [1:0]  top_byte;
  logic        power_zero;
  logic [4:0]  lead, fraction;
  logic        lead_zero;
  logic [12:0] level;

  always_ff @(posedge clk) begin
    power_zero <= ~|power;
    if (|power[31:24]) begin
      top_byte <= 2'd3;
      window   <= power[31:19];
    end else if (|power[23:16]) begin
      top_byte <= 2'd2;
      window   <= power[23:11];
    end else if (|power[15:8]) begin
      top_byte <= 2'd1;
      window   <= power[15:3];
    end else begin
      top_byte <= 2'd0;
      window   <= {power[7:0], 5'b00000};
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] bit_index;
    bit_index = '0;
    for (int b = 0; b < 8; b++)
      if (window[5 + b]) bit_index = 3'(b);
    lead      <= {top_byte, bit_index};
    fraction  <= 5'(window >> bit_index);
    lead_zero <= power_zero;
  end

  always_ff @(posedge clk)
    level <= lead_zero ? '0 : {lead, noise_log_fraction(fraction)};

  // MEAN
  // V + floor((l - V + h) / 2^k) as V + floor((l - V) / 2^k) + bit k - 1 of
  // l - V, the last term riding on an extra low bit of the adder. Layer 0
  // is updated on phases 0 and 1 of X11, layer 1 on phases 2 and 3.
  logic [37:0]        carried;              // used index, W zero, state of X11
  logic [12:0]        state_11;
  logic               w_zero_11;
  logic signed [13:0] step;
  logic [12:0]        next [2];

  trk_delay #(.WIDTH(38), .DELAY(10), .RAM(1'b1)) state_delay (
    .clk, .rst, .enable(adv), .d({used_1, w_zero_1, state_1}), .q(carried)
  );

  assign w_zero_11 = carried[26];
  assign state_11  = phase[1] ? carried[12:0] : carried[25:13];

  always_ff @(posedge clk) begin
    step <= 14'(level) - 14'(state_11);
    if (phase[0]) begin
      logic [15:0] t;
      t = {2'b00, state_11, 1'b1} + {15'(step >>> shift_k), shift_k != '0 && step[4'(shift_k) - 4'd1]};
      next[phase[1]] <= w_zero_11 ? STATE_TOP : 13'(t >> 1);
    end
  end

  // X12 WRITE
  always_ff @(posedge clk) begin
    store_we <= adv && data_11;
    if (adv) store_waddr <= carried[37:27];
  end

  assign store_wdata = {next[0], next[1]};

`ifndef SYNTHESIS
  // NOISE WORD ORDER
  // The word pushed must be that of the quad whose first bin is in X7, so
  // exactly one more word has been gathered than pushed.
  int gathered, pushed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gathered <= 0;
      pushed   <= 0;
    end else begin
      if (adv && data_2 && quad_in == 2'd3) gathered <= gathered + 1;
      if (noise_valid) begin
        pushed <= pushed + 1;
        assert (gathered == pushed + 1)
          else $error("trk_noise: noise word pushed with %0d quads gathered and %0d pushed before it", gathered, pushed);
      end
    end
`endif

endmodule
