// Per-bin pipeline of the tracking unit: rotation, zero forcing, slicing, LMS update and 2x2 inversion.
module trk_datapath
  import trk_math::*;
  import trk_tables::*;
#(
  parameter int MU_SHIFT = 3,
  parameter bit NOISE    = 1'b0          // noise-variance field
) (
  input  logic                clk,
  input  logic                rst,
  output logic [1:0]          phase,          // a bin enters on every phase 3

  // issue
  input  logic                issue_valid,
  input  logic [1:0]          issue_mode,
  input  logic [10:0]         issue_used,
  input  logic [2:0]          issue_code,     // pilot signs
  input  logic                issue_odd,      // second pilot of a slope pair
  input  logic [23:0]         issue_theta,
  input  logic [1:0]          modulation,
  output logic [10:0]         read_used,
  output logic [10:0]         h_read_used,
  output logic [10:0]         w_read_used,
  output logic [10:0]         noise_read_used,

  // store words, two cycles after their addresses
  input  logic [35:0]         y0_word,
  input  logic [35:0]         y1_word,
  input  logic [107:0]        h_word,
  input  logic [107:0]        w_word,
  input  logic [25:0]         noise_word,

  // store writes
  output logic                h_we,
  output logic [10:0]         h_waddr,
  output logic [107:0]        h_wdata,
  output logic                w_we,
  output logic [10:0]         w_waddr,
  output logic [107:0]        w_wdata,
  output logic                noise_we,
  output logic [10:0]         noise_waddr,
  output logic [25:0]         noise_wdata,

  // equalized values
  output logic                out_valid,      // the bin in X7 is a data word, taken on phase 3
  output logic                out_last,
  output logic [47:0]         out_data,
  output logic                out_clip,
  output logic                w_clamp,
  output logic                noise_valid,    // noise word of the quad whose first bin is in X7, on phase 1
  output logic [47:0]         noise_data,

  // pilot fit
  input  logic                fit_clear,
  output logic signed [47:0]  sum_re,
  output logic signed [47:0]  sum_im,
  output logic signed [47:0]  slope_re,
  output logic signed [47:0]  slope_im,
  output logic                busy
);

  localparam logic [1:0] MODE_MAIN  = 2'd0;
  localparam logic [1:0] MODE_PILOT = 2'd1;
  localparam logic [1:0] MODE_INV   = 2'd2;
  localparam int LAST = 35;
  localparam int UPDATE_SHIFT = 16 + MU_SHIFT;
  localparam logic [17:0] PILOT_LEVEL = 18'd11585;

  typedef struct packed {
    logic        valid;
    logic [1:0]  mode;
    logic [10:0] used;
    logic [2:0]  code;
    logic        data;
    logic        odd;
    logic        last;
    logic        pair;                        // inversion slot with a second, odd bin
  } meta_t;

  typedef logic signed [17:0] s18_t;

  function automatic logic signed [12:0] mant(input logic [107:0] word, input int n);
    return word[4 + 13 * (7 - n) +: 13];
  endfunction

  // SLOT PHASE
  // adv is a register because it enables most of the pipeline. Each section
  // of the pipeline takes its own copy of the phase, so that no phase decode
  // is shared between distant stages, and the operand selects of the
  // rotation, update and adjugate units have copies of their own. Every copy
  // equals the original on every cycle. adv has no copies, because with one
  // per section the placer's legalizer stalled on the whole image.
  logic adv;
  (* keep *) logic [1:0] store_phase, rotation_phase, pilot_phase, equalize_phase, error_phase, update_phase;
  (* keep *) logic [1:0] determinant_phase, inverse_phase;
  (* keep *) logic [1:0] rot_phase, upd_phase, adj_phase;

  // Yosys merges flip-flops of equal inputs even when their wires are kept,
  // so each copy counts by itself.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase             <= '0;
      adv               <= 1'b0;
      store_phase       <= '0;
      rotation_phase    <= '0;
      pilot_phase       <= '0;
      equalize_phase    <= '0;
      error_phase       <= '0;
      update_phase      <= '0;
      determinant_phase <= '0;
      inverse_phase     <= '0;
      rot_phase         <= '0;
      upd_phase         <= '0;
      adj_phase         <= '0;
    end else begin
      phase             <= phase + 2'd1;
      adv               <= phase == 2'd2;
      store_phase       <= store_phase + 2'd1;
      rotation_phase    <= rotation_phase + 2'd1;
      pilot_phase       <= pilot_phase + 2'd1;
      equalize_phase    <= equalize_phase + 2'd1;
      error_phase       <= error_phase + 2'd1;
      update_phase      <= update_phase + 2'd1;
      determinant_phase <= determinant_phase + 2'd1;
      inverse_phase     <= inverse_phase + 2'd1;
      rot_phase         <= rot_phase + 2'd1;
      upd_phase         <= upd_phase + 2'd1;
      adj_phase         <= adj_phase + 2'd1;
    end

  // METADATA PIPE
  // From X17 on the valid bit marks only main and inversion bins, which
  // saves the mode there. Pilots leave the pipeline long before busy is
  // read at the end of a main or inversion pass.
  meta_t meta [0:LAST];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i <= LAST; i++) meta[i] <= '0;
    end else if (adv) begin
      meta[0] <= '{valid: issue_valid, mode: issue_mode, used: issue_used, code: issue_code,
                   data: issue_used[2:0] != 3'd4, odd: issue_odd, last: issue_used == 11'd1535,
                   pair: issue_valid && issue_mode == MODE_INV};
      for (int i = 1; i <= LAST; i++) meta[i] <= meta[i - 1];
      meta[17].valid <= meta[16].valid && meta[16].mode != MODE_PILOT;
    end

  // USED INDEX AT LATER STAGES
  // The index rides with the metadata up to X3 and in a ring of distributed
  // RAM up to X16 (see the store reads). Main and inversion passes
  // issue every used index once in ascending order, so the index at X26 and
  // X35 is the count of such bins that have left the stage, which saves
  // carrying 11 bits through 19 more stages. An inversion slot carries two
  // bins, so there the count steps by two and gives the even index. Pilot
  // bins are not counted and read nothing beyond X0 that is used.
  localparam int TAPS = 2;
  localparam int TAP_STAGE [TAPS] = '{26, 35};

  logic [10:0] tap_used [TAPS];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int t = 0; t < TAPS; t++) tap_used[t] <= '0;
    end else if (adv) begin
      for (int t = 0; t < TAPS; t++)
        if (meta[TAP_STAGE[t]].valid)
          tap_used[t] <= (tap_used[t] | 11'(meta[TAP_STAGE[t]].pair)) == 11'd1535 ? '0
                         : tap_used[t] + 11'd1 + 11'(meta[TAP_STAGE[t]].pair);
    end

  always_comb begin
    busy = 1'b0;
    for (int i = 0; i <= LAST; i++) busy |= meta[i].valid;
  end

  // PAIR PASS
  // An inversion pass runs on an empty pipeline and the next pass waits for
  // it to drain, so one flag hands the units that the pass leaves idle to
  // the odd bins for the whole pass.
  logic pair_pass;

  always_ff @(posedge clk or posedge rst)
    if (rst) pair_pass <= 1'b0;
    else if (adv && issue_valid && issue_mode == MODE_INV) pair_pass <= 1'b1;
    else if (!busy) pair_pass <= 1'b0;

  // odd bin of the pair, stage by stage as the even bin
  logic signed [36:0] gr_odd_27, gi_odd_27;
  logic signed [16:0] dmr_odd_19, dmi_odd_19, dmr_odd_26, dmi_odd_26;
  logic [16:0]        qh_odd_22, r0_odd_22, r0_odd_23;
  logic signed [17:0] e2_odd_24;
  logic [17:0]        r1_odd_26;
  logic signed [36:0] newton_p_odd_23, newton_r_odd_25;
  logic signed [12:0] mn_odd_28 [4];        // m00 and m10

  // X0 ISSUE AND SINE TABLE
  // Both reads share one array, so that the table takes the two ports of a
  // single block RAM rather than one block per read.
  typedef logic [16:0] sine_table_t [1024];

  function automatic sine_table_t make_sine_table();
    for (int n = 0; n < 1024; n++) make_sine_table[n] = sine_value(10'(n));
  endfunction

  localparam sine_table_t SINE_TABLE = make_sine_table();

  logic [16:0] sine_rom [1024];
  initial for (int n = 0; n < 1024; n++) sine_rom[n] = SINE_TABLE[n];

  logic [23:0] theta0;
  logic [16:0] sine_a, sine_b, sine_a_q, sine_b_q;
  s18_t        cos1, nsin1;

  always_ff @(posedge clk) begin
    if (adv) theta0 <= issue_theta;
    sine_a   <= sine_rom[theta0[21:12]];
    sine_b   <= sine_rom[~theta0[21:12]];
    sine_a_q <= sine_a;
    sine_b_q <= sine_b;
  end

  // STORE READS
  // The H store is read four times per slot rather than carrying its words
  // down the pipeline. Phase 0 reads the bin of X27, whose H was rewritten
  // at X16, phase 1 that of X8, phase 2 that of X0 and phase 3 that of X12.
  // A word arrives two cycles after its address from the block RAM output
  // registers, whose path nextpnr times as that of an unregistered read, so
  // every word is taken into a register before use. The X0 and X12 reads
  // land on phases 0 and 1 of the next slot.
  assign read_used       = meta[0].used;
  assign noise_read_used = meta[0].used;

  // With the noise field the W store is also read for the bin in X0 on
  // phase 3, for its zero flag, and that word lands on phase 1 of X1.
  if (NOISE) begin : g_w_read
    always_ff @(posedge clk)
      if (store_phase == 2'd2) w_read_used <= meta[0].used;
      else if (adv)            w_read_used <= meta[2].used;
  end else begin : g_w_read
    assign w_read_used = meta[3].used;
  end

  // Beyond X3 the index is kept in a 16-word ring of distributed RAM,
  // written as a bin leaves X3 and read for X8 on phase 0, for X12 on
  // phase 2 and for X15 on phase 3, the last for the H write address of
  // X16. The ring read address is registered a cycle ahead. Words of slots
  // without a bin are never used.
  logic [10:0] used_ring [16];
  logic [10:0] ring_used;
  logic [3:0]  used_head, used_tap;

  always_ff @(posedge clk or posedge rst)
    if (rst) used_head <= '0;
    else if (adv) used_head <= used_head + 4'd1;

  always_ff @(posedge clk) begin
    if (adv) used_ring[used_head] <= meta[3].used;
    case (store_phase)
      2'd3: used_tap <= pair_pass ? used_head + 4'd5 : used_head + 4'd12;
      2'd2: used_tap <= used_head - 4'd12;
      default: used_tap <= used_head - 4'd9;
    endcase
  end

  assign ring_used = used_ring[used_tap];

  // The address is registered for the phase that follows, so the store
  // address comes from a flip-flop. The phase 0 address is the bin that
  // enters X27 on that cycle. In the pair pass the phase 1 read fetches the
  // odd bin entering X15 for the error unit, and the phase 2 read the odd
  // bin of X26 for the zero-forcing unit.
  always_ff @(posedge clk) begin
    case (store_phase)
      2'd0: h_read_used <= {ring_used[10:1], ring_used[0] | pair_pass};
      2'd1: h_read_used <= pair_pass ? {tap_used[0][10:1], 1'b1} : meta[0].used;
      2'd3: h_read_used <= tap_used[0];
      default: h_read_used <= ring_used;
    endcase
    if (adv) h_waddr <= ring_used;
  end

  // X1 STORE WORDS
  // The H word of X0 lands on phase 0 of X1.
  logic [35:0]        y0_1, y1_1;
  logic signed [12:0] hm_1 [8];
  logic [3:0]         he_1, he_2;

  always_ff @(posedge clk)
    if (pilot_phase == 2'd0) begin
      for (int n = 0; n < 8; n++) hm_1[n] <= mant(h_word, n);
      he_1 <= h_word[3:0];
    end

  // In the pair pass the rotation unit's phases 0 and 1 run the Newton
  // steps of the odd bins, r0 e2 of X24 and qh r0 of X22, so their operands
  // are loaded where the rotation select reads y and the phasor.
  always_ff @(posedge clk)
    if (adv) begin
      y0_1      <= pair_pass ? {18'(r0_odd_23), 18'd0} : y0_word;
      y1_1      <= y1_word;
      he_2      <= he_1;
      // cos and -sin of the phase by quadrant: (b, -a), (-a, -b), (-b, a), (a, b)
      cos1  <= pair_pass ? '0 : negate_if({1'b0, theta0[22] ? sine_a_q : sine_b_q}, ^theta0[23:22]);
      nsin1 <= pair_pass ? e2_odd_24 : negate_if({1'b0, theta0[22] ? sine_b_q : sine_a_q}, !theta0[23]);
    end else if (pair_pass && rotation_phase == 2'd0) begin
      y1_1  <= {18'(qh_odd_22), 18'd0};
      nsin1 <= 18'(r0_odd_22);
    end

  // LATER READS OF H AND W
  logic signed [12:0] hm_13 [8], mn_27 [8], mn_28 [2];
  s18_t               hm_9 [8];
  logic [3:0]         he_13;
  logic signed [12:0] wm_4 [2:7];

  // each read is enabled by the phase copy of the section that uses it
  always_ff @(posedge clk) begin
    if (update_phase == 2'd1) begin
      for (int n = 0; n < 8; n++) hm_13[n] <= mant(h_word, n);
      he_13 <= h_word[3:0];
    end
    if (inverse_phase == 2'd2)
      for (int n = 0; n < 8; n++) mn_27[n] <= mant(h_word, n);
    // In the pair pass the X8 read is the odd bin entering X16, m00 and m01
    // of its determinant, and phases 2 and 3 of the error unit then take
    // |dm|^2 of X19 and r1 conj(dm) of X26 from the upper half.
    if (adv)
      for (int n = 0; n < 8; n++) hm_9[n] <= 18'(mant(h_word, n));
    else if (pair_pass && error_phase == 2'd1) begin
      hm_9[4] <= 18'(dmr_odd_19);
      hm_9[5] <= 18'(dmi_odd_19);
      hm_9[6] <= '0;
      hm_9[7] <= 18'(r1_odd_26);
    end
    if (adv) mn_28 <= mn_27[0:1];
    if (adv)
      for (int n = 2; n < 8; n++) wm_4[n] <= mant(w_word, n);
  end


  // ROTATION AND NEWTON UNIT
  // Phases 0 and 1 rotate the bin in X1, phases 2 and 3 run the reciprocal
  // Newton step for the bins in X22 and X24. y takes the 19-bit sum of parts,
  // and |cos| + |sin| stays below 2^17. A Newton factor goes on b as an
  // imaginary part, so its product is the imaginary result and no sum of
  // parts leaves 18 bits.
  s18_t rot_ar, rot_ai, rot_br, rot_bi;
  logic signed [36:0] rot_pr, rot_pi;
  logic [16:0] qh_22, r0_22, r0_23, r0_24;
  logic signed [17:0] e2_24;

  always_comb begin
    rot_ar = '0; rot_ai = '0; rot_br = '0; rot_bi = '0;
    case (rot_phase)
      2'd0: begin rot_ar = y0_1[35:18]; rot_ai = y0_1[17:0]; rot_br = cos1; rot_bi = nsin1; end
      2'd1: begin rot_ar = y1_1[35:18]; rot_ai = y1_1[17:0]; rot_br = cos1; rot_bi = nsin1; end
      2'd2: begin rot_ar = s18_t'(qh_22); rot_bi = s18_t'(r0_22); end
      default: begin rot_ar = s18_t'(r0_24); rot_bi = e2_24; end
    endcase
  end

  trk_cmul #(.WIDE(1'b1)) rot_unit (.clk, .a_re(rot_ar), .a_im(rot_ai), .b_re(rot_br), .b_im(rot_bi),
                                    .p_re(rot_pr), .p_im(rot_pi));

  // X2 ROTATED BIN
  s18_t yr_2 [2], yi_2 [2];
  logic signed [36:0] newton_p_23, newton_r_25;

  always_ff @(posedge clk) begin
    case (rotation_phase)
      2'd3: begin
        yr_2[0] <= round_sat18(48'(rot_pr), 16);
        yi_2[0] <= round_sat18(48'(rot_pi), 16);
      end
      2'd0: begin
        yr_2[1] <= round_sat18(48'(rot_pr), 16);
        yi_2[1] <= round_sat18(48'(rot_pi), 16);
      end
      2'd1: newton_p_23 <= rot_pi;
      default: newton_r_25 <= rot_pi;
    endcase
  end

  // Newton steps of the odd bins, which land on phases 0 and 3
  always_ff @(posedge clk) begin
    if (rotation_phase == 2'd0) newton_p_odd_23 <= rot_pi;
    if (rotation_phase == 2'd1) e2_odd_24 <= 18'(((36'd1 << 33) - 36'(newton_p_odd_23)) >> 16);
    if (rotation_phase == 2'd3) newton_r_odd_25 <= rot_pi;
  end

  // X3 MANTISSA UNITS, FIRST HALF OF THE ROUNDED SHIFT
  // floor(y 2^(3 - e)) as one right shift of y * 8. Row 0 is shifted on
  // phase 0 and row 1 at the end of the slot, because row 1 of X2 is only
  // complete from phase 1. X4 shares its rounding the same way, and takes
  // row 0 on phase 0 of X3 straight from the held shift, which the next bin
  // replaces on that same edge.
  logic signed [20:0] tr_3, ti_3;            // row 1
  logic signed [20:0] shift_tr, shift_ti, held_tr, held_ti;

  assign shift_tr = signed'({yr_2[rotation_phase[1]], 3'b000}) >>> he_2;
  assign shift_ti = signed'({yi_2[rotation_phase[1]], 3'b000}) >>> he_2;

  always_ff @(posedge clk) begin
    if (rotation_phase == 2'd0) begin
      held_tr <= shift_tr;
      held_ti <= shift_ti;
    end
    if (adv) begin
      tr_3 <= shift_tr;
      ti_3 <= shift_ti;
    end
  end

  // X4 MANTISSA-UNIT BIN AND H p
  s18_t ymr [2], ymi [2];                    // X4
  s18_t ymr_10 [2], ymi_10 [2];
  logic signed [17:0] hpr_4 [2], nhpi_4 [2];     // H p and -Im(H p)

  s18_t round_ymr, round_ymi, held_ymr, held_ymi;
  s18_t gqr_odd, gqi_odd;

  assign gqr_odd = round_sat18(48'(gr_odd_27), 16);
  assign gqi_odd = round_sat18(48'(gi_odd_27), 16);

  assign round_ymr = round_sat18(48'(rotation_phase[1] ? tr_3 : held_tr), 1);
  assign round_ymi = round_sat18(48'(rotation_phase[1] ? ti_3 : held_ti), 1);

  always_ff @(posedge clk) begin
    if (rotation_phase == 2'd0) begin
      held_ymr <= round_ymr;
      held_ymi <= round_ymi;
    end
    // g of the odd bin entering X28, the zero-forcing unit's a in the pair pass
    if (adv && pair_pass) begin
      ymr <= '{gqr_odd, gqr_odd};
      ymi <= '{gqi_odd, gqi_odd};
    end else if (adv) begin
      ymr <= '{held_ymr, round_ymr};
      ymi <= '{held_ymi, round_ymi};
    end
  end

  trk_delay #(.WIDTH(72), .DELAY(6), .RAM(1'b1)) ym_delay (
    .clk, .rst, .enable(adv), .d({ymr[0], ymr[1], ymi[0], ymi[1]}),
    .q({ymr_10[0], ymr_10[1], ymi_10[0], ymi_10[1]})
  );

  // H p
  // Layer 1 carries the pilot P times +-1, so H p = P (H_r0 +- H_r1). With
  // u = H_r0 +- H_r1, P u is one of +-(u_re - u_im) and +-(u_re + u_im).
  logic signed [13:0] ur_2 [2], ui_2 [2];
  logic signed [14:0] sum_3 [2], diff_3 [2];
  s18_t               hpr_3 [2], nhpi_3 [2];

  function automatic logic signed [14:0] add_sub(input logic signed [13:0] a, input logic signed [13:0] b,
                                                 input logic subtract);
    logic [15:0] t;
    t = {a[13], a, 1'b1} + {{b[13], b} ^ {15{subtract}}, subtract};
    return t[15:1];
  endfunction

  // P = +-1 +-j: (diff, sum), (-sum, diff), (sum, -diff), (-diff, -sum),
  // kept conjugated for the correlation
  always_comb
    for (int r = 0; r < 2; r++) begin
      hpr_3[r]  = negate_if(18'(^meta[3].code[1:0] ? sum_3[r] : diff_3[r]), meta[3].code[0]);
      nhpi_3[r] = negate_if(18'(^meta[3].code[1:0] ? diff_3[r] : sum_3[r]), !meta[3].code[1]);
    end

  always_ff @(posedge clk)
    if (adv) begin
      for (int r = 0; r < 2; r++) begin
        ur_2[r] <= 14'(add_sub(hm_1[4 * r], hm_1[4 * r + 2], meta[1].code[2]));
        ui_2[r] <= 14'(add_sub(hm_1[4 * r + 1], hm_1[4 * r + 3], meta[1].code[2]));
        sum_3[r]  <= add_sub(ur_2[r], ui_2[r], 1'b0);
        diff_3[r] <= add_sub(ur_2[r], ui_2[r], 1'b1);
        hpr_4[r]  <= hpr_3[r];
        nhpi_4[r] <= nhpi_3[r];
      end
    end

  // ZERO-FORCING UNIT
  // y takes the 19-bit sum of parts, so W, H p and the earlier pilot go on
  // b. In the pilot pass phases 2 and 3 form the slope term
  // c_(m+96) conj(c_m) of the pair in X7 as c_(m+96) c_m,re and
  // c_(m+96) (-j c_m,im), which land on phases 1 and 2 of X8. The
  // symmetric limit of c keeps both within 18 bits. The main pass never has
  // a bin in X4 while a pilot is in X7, because the fit lies between them.
  // Products for a stage without a pilot are not used.
  s18_t zf_ar, zf_ai, zf_br, zf_bi;
  logic signed [36:0] zf_pr, zf_pi;
  s18_t cqr_7, cqi_7, prev_cqr, prev_ncqi;
  logic [2:0] zf_select;                     // pilot in X4 or X7, phase

  always_ff @(posedge clk)
    if (adv) mn_odd_28 <= '{hm_1[0], hm_1[1], hm_1[4], hm_1[5]};

  always_ff @(posedge clk)
    if (adv && meta[7].valid && meta[7].mode == MODE_PILOT) begin
      prev_cqr  <= cqr_7;
      prev_ncqi <= -cqi_7;
    end

  // The a select is registered a cycle ahead, and so is b itself, so the
  // sums of b parts start from flip-flops. On phase 3, b for phase 0 comes
  // from the W word and H p that X4 loads on the same edge.
  s18_t zf_br_next, zf_bi_next;

  function automatic logic pilot_pass(input meta_t early, input meta_t late);
    return early.mode == MODE_PILOT || (late.valid && late.mode == MODE_PILOT);
  endfunction

  always_ff @(posedge clk)
    zf_select <= {adv ? pilot_pass(meta[3], meta[6]) : pilot_pass(meta[4], meta[7]), equalize_phase + 2'd1};

  // In the pair pass b is m11, -m01, -m10 and m00 of the odd bin in X28,
  // the sign of each adjugate entry going on the mantissa.
  always_ff @(posedge clk)
    if (pair_pass) begin
      case (2'(equalize_phase + 2'd1))
        2'd0: begin zf_br_next <= 18'(hm_1[6]); zf_bi_next <= 18'(hm_1[7]); end
        2'd1: begin zf_br_next <= -18'(hm_1[2]); zf_bi_next <= -18'(hm_1[3]); end
        2'd2: begin zf_br_next <= -18'(mn_odd_28[2]); zf_bi_next <= -18'(mn_odd_28[3]); end
        default: begin zf_br_next <= 18'(mn_odd_28[0]); zf_bi_next <= 18'(mn_odd_28[1]); end
      endcase
    end else if (adv) begin
      if (pilot_pass(meta[3], meta[6])) begin
        zf_br_next <= hpr_3[0];
        zf_bi_next <= nhpi_3[0];
      end else begin
        zf_br_next <= 18'(mant(w_word, 0));
        zf_bi_next <= 18'(mant(w_word, 1));
      end
    end else begin
      case ({zf_select[2], 2'(equalize_phase + 2'd1)})
        3'd1: begin zf_br_next <= 18'(wm_4[2]); zf_bi_next <= 18'(wm_4[3]); end
        3'd2: begin zf_br_next <= 18'(wm_4[4]); zf_bi_next <= 18'(wm_4[5]); end
        3'd3: begin zf_br_next <= 18'(wm_4[6]); zf_bi_next <= 18'(wm_4[7]); end
        3'd5: begin zf_br_next <= hpr_4[1]; zf_bi_next <= nhpi_4[1]; end
        3'd6: begin zf_br_next <= prev_cqr; zf_bi_next <= '0; end
        default: begin zf_br_next <= '0; zf_bi_next <= prev_ncqi; end
      endcase
    end

  always_comb begin
    zf_ar = zf_select[2:1] == 2'b11 ? cqr_7 : ymr[zf_select[0]];
    zf_ai = zf_select[2:1] == 2'b11 ? cqi_7 : ymi[zf_select[0]];
    zf_br = zf_br_next;
    zf_bi = zf_bi_next;
  end

  trk_cmul #(.WIDE(1'b1)) zf_unit (.clk, .a_re(zf_ar), .a_im(zf_ai), .b_re(zf_br), .b_im(zf_bi),
                                   .p_re(zf_pr), .p_im(zf_pi));

  // X5 ZERO-FORCING SUMS
  // The first product of each row carries the rounding half LSB of the
  // output shift, so X7 needs no adder.
  logic signed [32:0] hold_r_5, hold_i_5, accr_5 [2], acci_5 [2];
  logic [3:0]  amount_4, amount_5;          // output shift less 3
  logic [32:0] half;

  always_ff @(posedge clk)
    if (adv) amount_4 <= meta[3].mode == MODE_PILOT ? 4'd10 : w_word[3:0];

  // The first products of the two rows land on phase 3 of X4 and phase 1
  // of X5, so the half is held from phase 2 of X4 and one adder serves both.
  always_ff @(posedge clk) begin
    if (adv) amount_5 <= amount_4;
    if (equalize_phase == 2'd2) half <= 33'd1 << (5'(amount_4) + 5'd2);
    case (equalize_phase)
      2'd3, 2'd1: begin hold_r_5 <= 33'(zf_pr) + half; hold_i_5 <= 33'(zf_pi) + half; end
      2'd0: begin accr_5[0] <= hold_r_5 + 33'(zf_pr); acci_5[0] <= hold_i_5 + 33'(zf_pi); end
      default: begin accr_5[1] <= hold_r_5 + 33'(zf_pr); acci_5[1] <= hold_i_5 + 33'(zf_pi); end
    endcase
  end

  // X6 ROUNDED VALUES
  // One pair of shifters serves both rows, row 0 on phase 1 and row 1 on
  // phase 3, each as soon as its sum is complete.
  logic signed [32:0] tr_6 [2], ti_6 [2];
  logic signed [29:0] shift_r, shift_i, held_r, held_i;

  assign shift_r = 30'(accr_5[equalize_phase[1]] >>> 3) >>> amount_5;
  assign shift_i = 30'(acci_5[equalize_phase[1]] >>> 3) >>> amount_5;

  always_ff @(posedge clk) begin
    if (equalize_phase == 2'd1) begin
      held_r <= shift_r;
      held_i <= shift_i;
    end
    if (adv) begin
      tr_6[0] <= 33'(held_r);
      ti_6[0] <= 33'(held_i);
      tr_6[1] <= 33'(shift_r);
      ti_6[1] <= 33'(shift_i);
    end
  end

  // X7 EQUALIZED VALUES
  logic signed [11:0] sr_7 [2], si_7 [2];
  logic clip_7;

  always_ff @(posedge clk)
    if (adv) begin
      logic clip;
      clip = 1'b0;
      for (int r = 0; r < 2; r++) begin
        sr_7[r] <= sat12(48'(tr_6[r]));
        si_7[r] <= sat12(48'(ti_6[r]));
        clip |= !(&tr_6[r][32:11] || ~|tr_6[r][32:11]) || !(&ti_6[r][32:11] || ~|ti_6[r][32:11]);
      end
      clip_7 <= clip;
      cqr_7 <= sym18(48'(tr_6[0]));
      cqi_7 <= sym18(48'(ti_6[0]));
    end

  assign out_valid = meta[7].valid && meta[7].mode == MODE_MAIN && meta[7].data;
  assign out_last  = meta[7].last;
  assign out_data  = {sr_7[0], si_7[0], sr_7[1], si_7[1]};
  assign out_clip  = out_valid && clip_7;     // qualified by phase 3 in the unit

  // SLICER
  logic signed [11:0] slice_a;
  logic signed [17:0] slice_k;
  logic [3:0]  slice_q;
  logic        slice_over, slice_under;
  logic signed [16:0] value_8 [4];

  // The level 2q + 1 of q = floor(v K / 2^20) is clipped to +-(2^(m+1) - 1).
  // The clip tests are registered with q, and one shared table turns each
  // level into its decision value as it is stored.
  function automatic logic [4:0] level_of(input logic [3:0] q, input logic over, input logic under,
                                          input logic [1:0] mod);
    logic [4:0] top;
    top = 5'((1 << (mod + 1)) - 1);
    if (over) return top;
    if (under) return -top;
    return {q, 1'b1};
  endfunction

  // The modulation comes from the pass control, which sits away from the
  // slicer, so the slicer uses a registered copy. The control changes it
  // only when it takes a symbol, with no main-pass bin in the pipeline (an
  // assertion below checks this), so the copy equals it on every cycle that
  // slices.
  logic [1:0] slice_mod;

  always_ff @(posedge clk) slice_mod <= modulation;

  always_ff @(posedge clk)
    case (slice_mod)
      2'd0: slice_k <= 18'sd724;
      2'd1: slice_k <= 18'sd1619;
      2'd2: slice_k <= 18'sd3318;
      default: slice_k <= 18'sd6676;
    endcase

  logic signed [35:0] slice_m;

  always_comb
    case (error_phase)
      2'd0: slice_a = sr_7[0];
      2'd1: slice_a = si_7[0];
      2'd2: slice_a = sr_7[1];
      default: slice_a = si_7[1];
    endcase

  trk_mult slice_mult (.clk, .a(18'(slice_a)), .b(slice_k), .p(slice_m));

  always_ff @(posedge clk) begin
    slice_q     <= slice_m[23:20];
    slice_over  <= signed'(slice_m[29:20]) >= (10'sd1 <<< slice_mod);
    slice_under <= signed'(slice_m[29:20]) < -(10'sd1 <<< slice_mod);
    value_8[2'(error_phase + 2'd1)]
      <= signed'(level_value(slice_mod, level_of(slice_q, slice_over, slice_under, slice_mod)));
  end

  // X9 DECISIONS
  s18_t dr [2], di [2];                      // X9
  s18_t dr_12 [2], di_12 [2];

  // In the pair pass the decision registers are the error unit's b operands
  // for the odd bins: m11 and m10 of X16, then (dmi, dmr) of X19 and dm of
  // X26 from phase 2.
  always_ff @(posedge clk)
    if (adv && pair_pass) begin
      dr[0] <= 18'(mant(h_word, 6));
      di[0] <= 18'(mant(h_word, 7));
      dr[1] <= 18'(mant(h_word, 4));
      di[1] <= 18'(mant(h_word, 5));
    end else if (pair_pass && error_phase == 2'd1) begin
      dr[0] <= 18'(dmi_odd_19);
      di[0] <= 18'(dmr_odd_19);
      dr[1] <= 18'(dmr_odd_26);
      di[1] <= 18'(dmi_odd_26);
    end else if (adv) begin
      for (int c = 0; c < 2; c++) begin
        if (meta[8].mode != MODE_MAIN) begin
          dr[c] <= '0;
          di[c] <= '0;
        end else if (meta[8].data) begin
          dr[c] <= 18'(value_8[2 * c]);
          di[c] <= 18'(value_8[2 * c + 1]);
        end else begin
          logic negate;
          negate = c == 1 && meta[8].code[2];
          dr[c] <= (meta[8].code[0] ^ negate) ? -PILOT_LEVEL : PILOT_LEVEL;
          di[c] <= (meta[8].code[1] ^ negate) ? -PILOT_LEVEL : PILOT_LEVEL;
        end
      end
    end

  // zeros in the pair pass, so the even bins' LMS update leaves H as it is
  trk_delay #(.WIDTH(72), .DELAY(3)) decision_delay (
    .clk, .rst, .enable(adv), .d(pair_pass ? '0 : {dr[0], dr[1], di[0], di[1]}),
    .q({dr_12[0], dr_12[1], di_12[0], di_12[1]})
  );

  // ERROR UNIT
  // H mantissas and decisions are both below 2^15, so three multipliers do.
  s18_t err_ar, err_ai, err_br, err_bi;
  logic signed [36:0] err_pr, err_pi;

  always_comb begin
    case (error_phase)
      2'd0: begin err_ar = 18'(hm_9[0]); err_ai = 18'(hm_9[1]); end
      2'd1: begin err_ar = 18'(hm_9[2]); err_ai = 18'(hm_9[3]); end
      2'd2: begin err_ar = 18'(hm_9[4]); err_ai = 18'(hm_9[5]); end
      default: begin err_ar = 18'(hm_9[6]); err_ai = 18'(hm_9[7]); end
    endcase
    err_br = dr[error_phase[0]];
    err_bi = di[error_phase[0]];
  end

  trk_cmul err_unit (.clk, .a_re(err_ar), .a_im(err_ai), .b_re(err_br), .b_im(err_bi),
                     .p_re(err_pr), .p_im(err_pi));

  // X10 H d
  // With s13 mantissas and 18-bit decisions a product stays within 2^30 in
  // magnitude and a sum of two within 2^31, so narrower registers give the
  // same values.
  logic signed [31:0] hold_r_10, hold_i_10;
  logic signed [32:0] hdr_10 [2], hdi_10 [2];

  always_ff @(posedge clk)
    case (error_phase)
      2'd3, 2'd1: begin hold_r_10 <= 32'(err_pr); hold_i_10 <= 32'(err_pi); end
      2'd0: begin hdr_10[0] <= 33'(hold_r_10) + 33'(32'(err_pr)); hdi_10[0] <= 33'(hold_i_10) + 33'(32'(err_pi)); end
      default: begin hdr_10[1] <= 33'(hold_r_10) + 33'(32'(err_pr)); hdi_10[1] <= 33'(hold_i_10) + 33'(32'(err_pi)); end
    endcase

  // PILOT FIT ACCUMULATORS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sum_re <= '0; sum_im <= '0; slope_re <= '0; slope_im <= '0;
    end else if (fit_clear) begin
      sum_re <= '0; sum_im <= '0; slope_re <= '0; slope_im <= '0;
    end else begin
      if (adv && meta[7].valid && meta[7].mode == MODE_PILOT) begin
        sum_re <= 48'(26'(sum_re) + 26'(cqr_7));
        sum_im <= 48'(26'(sum_im) + 26'(cqi_7));
      end
      // both halves of the slope term, on phases 1 and 2 of X8
      if (^equalize_phase && meta[8].valid && meta[8].mode == MODE_PILOT && meta[8].odd) begin
        slope_re <= 48'(44'(slope_re) + 44'(zf_pr));
        slope_im <= 48'(44'(slope_im) + 44'(zf_pi));
      end
    end

  // X11 ERROR, X12 SATURATED ERROR
  // y - round(H d 2^-12) as y - floor(H d 2^-12) - bit 11, the last term
  // riding on an extra low bit of the subtraction.
  logic signed [26:0] dr_11 [2], di_11 [2];
  s18_t er_12 [2], ei_12 [2];

  function automatic logic signed [26:0] error_of(input logic signed [17:0] y, input logic signed [37:0] hd);
    logic [27:0] t;
    t = {27'(y), 1'b0} - {27'(hd >>> 12), hd[11]};
    return t[27:1];
  endfunction

  always_ff @(posedge clk)
    if (adv)
      for (int r = 0; r < 2; r++) begin
        dr_11[r] <= error_of(ymr_10[r], 38'(hdr_10[r]));
        di_11[r] <= error_of(ymi_10[r], 38'(hdi_10[r]));
        er_12[r] <= sat18(48'(dr_11[r]));
        ei_12[r] <= sat18(48'(di_11[r]));
      end

  // UPDATE UNIT
  // e conj(d), with the error taking the 19-bit sum of parts
  s18_t upd_ar, upd_ai, upd_br, upd_bi;
  logic signed [36:0] upd_pr, upd_pi;

  always_comb begin
    upd_ar = er_12[upd_phase[1]];
    upd_ai = ei_12[upd_phase[1]];
    upd_br = dr_12[upd_phase[0]];
    upd_bi = di_12[upd_phase[0]];
  end

  trk_cmul #(.WIDE(1'b1), .CONJ(1'b1)) upd_unit (.clk, .a_re(upd_ar), .a_im(upd_ai), .b_re(upd_br),
                                                 .b_im(upd_bi), .p_re(upd_pr), .p_im(upd_pi));

  // X13 LMS STEPS
  // A step is kept as its shifted value and the rounding bit below it, and
  // the bit is added as the mantissa is updated.
  logic signed [15:0] step_13 [8];
  logic [7:0]         step_round_13;

  always_ff @(posedge clk) begin
    step_13[2 * ((update_phase + 1) % 4)]           <= 16'(upd_pr >>> UPDATE_SHIFT);
    step_13[2 * ((update_phase + 1) % 4) + 1]       <= 16'(upd_pi >>> UPDATE_SHIFT);
    step_round_13[2 * ((update_phase + 1) % 4)]     <= upd_pr[UPDATE_SHIFT - 1];
    step_round_13[2 * ((update_phase + 1) % 4) + 1] <= upd_pi[UPDATE_SHIFT - 1];
  end

  // X14 UPDATED MANTISSAS, X15 RENORMALIZE TEST, X16 NEW H
  // |step| < 2^14, so a new mantissa fits 16 bits. The mantissas of a bin
  // share one register with those of the bin ahead. Pair k is written on
  // the cycle on which the bin ahead hands its pair k to the rounding
  // (below), which is also the last cycle of its step. Pair 3 takes its H
  // mantissas from a copy, because the X12 read of the next bin lands on
  // phase 1.
  logic signed [15:0] n_14 [8];
  logic signed [12:0] hm_14 [6:7];
  logic [3:0] exp_14, exp_15;
  logic grow_15, shrink_15;
  logic signed [12:0] mn [8];
  logic [3:0] expn;

  always_ff @(posedge clk) begin
    if (update_phase == 2'd1) hm_14 <= hm_13[6:7];
    for (int n = 0; n < 8; n++)
      if (2'(update_phase + 2'd1) == 2'(n / 2)) begin
        logic [16:0] t;
        t = {16'(n < 6 ? hm_13[n] : hm_14[n]), 1'b1} + {step_13[n], step_round_13[n]};
        n_14[n] <= t[16:1];
      end
  end

  always_ff @(posedge clk)
    if (adv) begin
      exp_14 <= he_13;

      begin
        logic big, modest;
        big = 1'b0;
        modest = 1'b1;
        for (int n = 0; n < 8; n++) begin
          big    |= !(&n_14[n][15:12] || ~|n_14[n][15:12]);
          modest &= &n_14[n][15:10] || ~|n_14[n][15:10];
        end
        grow_15   <= meta[14].mode == MODE_MAIN && big && exp_14 != 4'd15;
        shrink_15 <= meta[14].mode == MODE_MAIN && modest && exp_14 != 4'd0;
        exp_15    <= exp_14;
      end

      expn <= grow_15 ? exp_15 + 4'd1 : shrink_15 ? exp_15 - 4'd1 : exp_15;
    end

  // One pair of mantissas per phase, pair k on phase k of X15. The H write
  // (phase 0) and the determinant unit (phases 0 and 1) still read the
  // previous bin's pairs, because each pair is replaced only after its last
  // read. Only a halved mantissa can still be out of range.
  function automatic logic signed [12:0] new_mantissa(input logic signed [15:0] n, input logic grow,
                                                      input logic shrink);
    if (grow) return round_sat13(48'(n));
    if (shrink) return {n[11:0], 1'b0};
    return sat13(48'(n));
  endfunction

  // Each pair is selected a cycle ahead, so the multiplexer stays off the
  // rounding path. The write select is a local copy of the phase, off the
  // phase register's large fanout.
  logic signed [15:0] pair_n [2];
  logic [1:0] pair_phase;

  always_ff @(posedge clk) begin
    pair_n <= '{n_14[{2'(update_phase + 2'd1), 1'b0}], n_14[{2'(update_phase + 2'd1), 1'b1}]};
    pair_phase <= update_phase + 2'd1;
    mn[2 * pair_phase]     <= new_mantissa(pair_n[0], grow_15, shrink_15);
    mn[2 * pair_phase + 1] <= new_mantissa(pair_n[1], grow_15, shrink_15);
  end

  always_comb begin
    h_wdata = '0;
    for (int n = 0; n < 8; n++) h_wdata[4 + 13 * (7 - n) +: 13] = mn[n];
    h_wdata[3:0] = expn;
  end

  assign h_we    = store_phase == 2'd0 && meta[16].valid && meta[16].mode == MODE_MAIN;

  // DETERMINANT UNIT
  // Phases 0 and 1 form the determinant of X16, phase 2 the squared
  // magnitude for X19 and phase 3 the reciprocal product for X26. The last
  // two take their results from the cross products, so no operand is negated.
  // Mantissas, dm (below 2^16) and r1 (below 2^17, alone in its operand)
  // keep every sum of parts in 18 bits, so three multipliers do.
  s18_t det_ar, det_ai, det_br, det_bi;
  logic signed [36:0] det_pr, det_pi;
  logic signed [16:0] dmr_19, dmi_19, dmr_26, dmi_26;
  logic [17:0] r1_26;
  logic signed [36:0] gr_27, gi_27;

  always_comb begin
    det_ar = '0; det_ai = '0; det_br = '0; det_bi = '0;
    case (determinant_phase)
      2'd0: begin det_ar = 18'(mn[0]); det_ai = 18'(mn[1]); det_br = 18'(mn[6]); det_bi = 18'(mn[7]); end
      2'd1: begin det_ar = 18'(mn[2]); det_ai = 18'(mn[3]); det_br = 18'(mn[4]); det_bi = 18'(mn[5]); end
      2'd2: begin det_ar = 18'(dmr_19); det_ai = 18'(dmi_19); det_br = 18'(dmi_19); det_bi = 18'(dmr_19); end
      default: begin det_ai = s18_t'(r1_26); det_br = 18'(dmr_26); det_bi = 18'(dmi_26); end
    endcase
  end

  trk_cmul det_unit (.clk, .a_re(det_ar), .a_im(det_ai), .b_re(det_br), .b_im(det_bi),
                     .p_re(det_pr), .p_im(det_pi));

  // X18 PART SELECT
  // Each lane's determinant shifter takes the real part on phase 1 and the
  // imaginary part at the end of the slot. The select is a register of its
  // own, which follows phase[1] without the phase register's fanout. Each
  // lane has its own copy, placed with the lane, because one register
  // feeding both lanes was routed across the device. keep stops Yosys
  // merging the copies.
  logic det_imag_even, det_imag_odd;

  (* keep *) always_ff @(posedge clk) begin
    det_imag_even <= adv ? 1'b0 : determinant_phase == 2'd1 ? 1'b1 : det_imag_even;
    det_imag_odd  <= adv ? 1'b0 : determinant_phase == 2'd1 ? 1'b1 : det_imag_odd;
  end

  // X28 ROUNDED RECIPROCAL OF THE DETERMINANT
  s18_t gqr_28, gqi_28;

  always_ff @(posedge clk)
    if (adv) begin
      gqr_28 <= round_sat18(48'(gr_27), 16);
      gqi_28 <= round_sat18(48'(gi_27), 16);
    end

  // ADJUGATE UNIT
  // m11, -m01, -m10, m00 on phases 0 to 3. The sign goes on g, which takes
  // the 19-bit sum of parts. |g| stays below 2^17 because |dm| and r1 do,
  // so -g never overflows. The X27 read is loaded on phase 2 and so still
  // holds the bin of X28 on phases 0 to 2. Only m00, taken on phase 3, is
  // copied at the end of the slot.
  s18_t adj_ar, adj_ai, adj_br, adj_bi;
  logic signed [36:0] adj_pr, adj_pi;

  always_comb begin
    case (adj_phase)
      2'd0: begin adj_br = 18'(mn_27[6]); adj_bi = 18'(mn_27[7]); end
      2'd1: begin adj_br = 18'(mn_27[2]); adj_bi = 18'(mn_27[3]); end
      2'd2: begin adj_br = 18'(mn_27[4]); adj_bi = 18'(mn_27[5]); end
      default: begin adj_br = 18'(mn_28[0]); adj_bi = 18'(mn_28[1]); end
    endcase
    adj_ar = negate_if(gqr_28, ^adj_phase);
    adj_ai = negate_if(gqi_28, ^adj_phase);
  end

  trk_cmul #(.WIDE(1'b1)) adj_unit (.clk, .a_re(adj_ar), .a_im(adj_ai), .b_re(adj_br), .b_im(adj_bi),
                                    .p_re(adj_pr), .p_im(adj_pi));

  // INVERSION LANES
  // Each bin of a slot has a lane from the X17 products to its W word. The
  // even bin takes the determinant unit's products and the adjugate unit's
  // pairs. The odd bin of a pair takes the error unit's products and the
  // zero-forcing unit's pairs on the same phases, and its W shifter runs a
  // cycle behind, so its W is complete the cycle after the even bin's write.
  // Both lanes read their rings of the unscaled inverse five slots after the
  // write, at one pair of pointers.
  logic [2:0] inverse_head, inverse_tail;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      inverse_head <= '0;
      inverse_tail <= 3'(-5);
    end else if (adv) begin
      inverse_head <= inverse_head + 3'd1;
      inverse_tail <= inverse_tail + 3'd1;
    end

  logic [3:0]         wexp_35, wexp_odd_35;
  logic               clamp_34, clamp_35, clamp_odd_34, clamp_odd_35;
  logic signed [12:0] wm_35 [8], wm_odd_35 [8];

  trk_inverse_lane even_lane (
    .clk, .rst, .adv,
    .product_phase     (determinant_phase),
    .determinant_phase (determinant_phase),
    .inverse_phase     (inverse_phase),
    .det_imag          (det_imag_even),
    .inverse_head      (inverse_head),
    .inverse_tail      (inverse_tail),
    .product_re        (det_pr),
    .product_im        (det_pi),
    .newton_r_25       (newton_r_25),
    .adjugate_re       (adj_pr),
    .adjugate_im       (adj_pi),
    .dmr_19            (dmr_19),
    .dmi_19            (dmi_19),
    .dmr_26            (dmr_26),
    .dmi_26            (dmi_26),
    .qh_22             (qh_22),
    .r0_22             (r0_22),
    .r0_23             (r0_23),
    .r1_26             (r1_26),
    .gr_27             (gr_27),
    .gi_27             (gi_27),
    .wexp_35           (wexp_35),
    .clamp_34          (clamp_34),
    .clamp_35          (clamp_35),
    .wm_35             (wm_35)
  );

  trk_inverse_lane #(.LATE(1'b1)) odd_lane (
    .clk, .rst, .adv,
    .product_phase     (error_phase),
    .determinant_phase (determinant_phase),
    .inverse_phase     (inverse_phase),
    .det_imag          (det_imag_odd),
    .inverse_head      (inverse_head),
    .inverse_tail      (inverse_tail),
    .product_re        (err_pr),
    .product_im        (err_pi),
    .newton_r_25       (newton_r_odd_25),
    .adjugate_re       (zf_pr),
    .adjugate_im       (zf_pi),
    .dmr_19            (dmr_odd_19),
    .dmi_19            (dmi_odd_19),
    .dmr_26            (dmr_odd_26),
    .dmi_26            (dmi_odd_26),
    .qh_22             (qh_odd_22),
    .r0_22             (r0_odd_22),
    .r0_23             (r0_odd_23),
    .r1_26             (r1_odd_26),
    .gr_27             (gr_odd_27),
    .gi_27             (gi_odd_27),
    .wexp_35           (wexp_odd_35),
    .clamp_34          (clamp_odd_34),
    .clamp_35          (clamp_odd_35),
    .wm_35             (wm_odd_35)
  );

  // X24 NEWTON OPERANDS OF THE EVEN BIN
  // Those of the odd bin are formed on the rotation unit's phases (above).
  always_ff @(posedge clk)
    if (adv) begin
      e2_24 <= 18'(((36'd1 << 33) - 36'(newton_p_23)) >> 16);
      r0_24 <= r0_23;
    end

  // NOISE-VARIANCE FIELD
  if (NOISE) begin : g_noise
    function automatic logic main_data(input meta_t m);
      return m.valid && m.mode == MODE_MAIN && m.data;
    endfunction

    trk_noise noise (
      .clk, .rst, .adv,
      .start_symbol(adv && meta[0].valid && meta[0].mode == MODE_MAIN && meta[0].used == '0), .modulation,
      .data_2(main_data(meta[2])), .data_7(main_data(meta[7])), .data_11(main_data(meta[11])),
      .used_1(meta[1].used), .state_word(noise_word), .w_word, .s_7(out_data),
      .d_9({dr[0], di[0], dr[1], di[1]}),
      .store_we(noise_we), .store_waddr(noise_waddr), .store_wdata(noise_wdata),
      .noise_valid, .noise_data
    );

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst)
        assert (noise.phase == phase)
          else $error("trk_datapath: the noise field's copy of the slot phase differs from the original");
`endif
  end else begin : g_noise
    assign noise_we    = 1'b0;
    assign noise_waddr = '0;
    assign noise_wdata = '0;
    assign noise_valid = 1'b0;
    assign noise_data  = '0;
  end

  // W WRITE
  // the even bin on phase 2, the odd bin of a pair on phase 3
  logic w_odd;

  assign w_odd = store_phase == 2'd3;

  always_comb begin
    w_wdata = '0;
    for (int n = 0; n < 8; n++)
      w_wdata[4 + 13 * (7 - n) +: 13] = w_odd ? (clamp_odd_35 ? '0 : wm_odd_35[n]) : (clamp_35 ? '0 : wm_35[n]);
    w_wdata[3:0] = w_odd ? wexp_odd_35 : wexp_35;
  end

  assign w_we    = meta[35].valid && (store_phase == 2'd2 || (w_odd && meta[35].pair));
  assign w_waddr = {tap_used[1][10:1], tap_used[1][0] | w_odd};
  assign w_clamp = w_we && (w_odd ? clamp_odd_35 : clamp_35);

`ifndef SYNTHESIS
  // RANGE CHECKS
  // Several operand widths above rest on bounds of the formats. Each bound
  // is checked on the cycles whose result is used.
  logic checking;

  always_ff @(posedge clk or posedge rst)
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;

  function automatic logic fits(input logic signed [47:0] x, input int n);
    return x >= -(48'sd1 <<< (n - 1)) && x < (48'sd1 <<< (n - 1));
  endfunction

  function automatic logic signed [47:0] absolute(input logic signed [47:0] x);
    return x < 0 ? -x : x;
  endfunction

  // The sums of parts as trk_cmul forms them. A 19-bit sum of a parts
  // reaches its multiplier as the half floor(s / 2).
  function automatic logic sums_fit(input s18_t a_re, input s18_t a_im, input s18_t b_re, input s18_t b_im,
                                    input logic wide, input logic conj);
    logic signed [47:0] a_sum, b_for_re, b_for_im;
    a_sum    = 48'(a_re) + 48'(a_im);
    b_for_re = conj ? 48'(b_re) + 48'(b_im) : 48'(b_im) - 48'(b_re);
    b_for_im = conj ? 48'(b_re) - 48'(b_im) : 48'(b_re) + 48'(b_im);
    return fits(wide ? a_sum >>> 1 : a_sum, 18) && fits(b_for_re, 18) && fits(b_for_im, 18);
  endfunction

  // the shifter input of a W lane, an amount below 19 that leaves both parts within 14 bits
  function automatic logic shift_fits(input logic [4:0] amount, input logic signed [31:0] part_re,
                                      input logic signed [31:0] part_im);
    return amount < 5'd19 && fits(48'(part_re) >>> amount, 14) && fits(48'(part_im) >>> amount, 14);
  endfunction

  // main and inversion bins, whose H or W is written
  function automatic logic stored(input meta_t m);
    return m.valid && m.mode != MODE_PILOT;
  endfunction

  logic rot_used, phasor_used, zf_used, err_used, upd_used, det_used, adj_used, w_shift_used, w_shift_odd_used;

  // the odd bins' uses of the error, rotation and zero-forcing units
  logic err_odd_used, rot_odd_used;

  always_comb begin
    case (phase)
      2'd0, 2'd1: err_odd_used = meta[16].pair;
      2'd2:       err_odd_used = meta[19].pair;
      default:    err_odd_used = meta[26].pair;
    endcase
    rot_odd_used = phase == 2'd0 ? meta[24].pair : phase == 2'd1 && meta[22].pair;
  end

  always_comb begin
    phasor_used = !phase[1] && meta[1].valid && meta[1].mode != MODE_INV;
    case (phase)
      2'd0, 2'd1: rot_used = phasor_used || rot_odd_used;
      2'd2:       rot_used = stored(meta[22]);
      default:    rot_used = stored(meta[24]);
    endcase
    zf_used = (meta[4].valid && (meta[4].mode == MODE_MAIN || (meta[4].mode == MODE_PILOT && !phase[1])))
              || (phase[1] && meta[7].valid && meta[7].mode == MODE_PILOT && meta[7].odd)
              || meta[28].pair;
    err_used = stored(meta[9]) || err_odd_used;
    upd_used = stored(meta[12]);
    case (phase)
      2'd0, 2'd1: det_used = stored(meta[16]);
      2'd2:       det_used = stored(meta[19]);
      default:    det_used = stored(meta[26]);
    endcase
    adj_used = stored(meta[28]);
    // pair 3 of a bin is shifted on phase 0 of X35
    w_shift_used = phase == 2'd0 ? stored(meta[35]) && !clamp_35 : stored(meta[34]) && !clamp_34;
    // pairs 2 and 3 of an odd bin are shifted on phases 0 and 1 of X35
    w_shift_odd_used = phase[1] ? meta[34].pair && !clamp_odd_34 : meta[35].pair && !clamp_odd_35;
  end

  always_ff @(posedge clk)
    if (checking) begin
      // adjugate factor
      if (adv && stored(meta[27]))
        assert (absolute((48'(gr_27) + 48'sd32768) >>> 16) < 48'sd131072
                && absolute((48'(gi_27) + 48'sd32768) >>> 16) < 48'sd131072)
          else $error("trk_datapath: adjugate factor g reaches 2^17");

      if (adv && meta[27].pair)
        assert (absolute((48'(gr_odd_27) + 48'sd32768) >>> 16) < 48'sd131072
                && absolute((48'(gi_odd_27) + 48'sd32768) >>> 16) < 48'sd131072)
          else $error("trk_datapath: adjugate factor g of an odd bin reaches 2^17");

      // phasor
      if (phasor_used)
        assert (absolute(48'(cos1)) + absolute(48'(nsin1)) < 48'sd131072)
          else $error("trk_datapath: |cos| + |sin| of the phasor reaches 2^17 (theta %0d)", theta0);

      // pilot correlation
      if (adv && meta[7].valid && meta[7].mode == MODE_PILOT)
        assert (absolute(48'(cqr_7)) < 48'sd131072 && absolute(48'(cqi_7)) < 48'sd131072)
          else $error("trk_datapath: pilot correlation outside its symmetric limit 2^17 - 1");

      // determinant
      if (adv && stored(meta[18]))
        assert (magnitude(48'(even_lane.detr_18)) < 48'sd134217728 && magnitude(48'(even_lane.deti_18)) < 48'sd134217728)
          else $error("trk_datapath: determinant has more than 27 bits");
      if (adv && meta[18].pair)
        assert (magnitude(48'(odd_lane.detr_18)) < 48'sd134217728 && magnitude(48'(odd_lane.deti_18)) < 48'sd134217728)
          else $error("trk_datapath: determinant of an odd bin has more than 27 bits");

      // pair pass: the borrowed units carry no main or pilot bin
      if (pair_pass)
        for (int i = 0; i <= LAST; i++)
          assert (!(meta[i].valid && meta[i].mode != MODE_INV))
            else $error("trk_datapath: a main or pilot bin in X%0d during the pair pass", i);

      // slicer modulation copy: the modulation changes only while no main
      // bin is between issue and the decision stage X9
      if (slice_mod != modulation)
        assert (!(meta[0].valid && meta[0].mode == MODE_MAIN) && !(meta[1].valid && meta[1].mode == MODE_MAIN)
                && !(meta[2].valid && meta[2].mode == MODE_MAIN) && !(meta[3].valid && meta[3].mode == MODE_MAIN)
                && !(meta[4].valid && meta[4].mode == MODE_MAIN) && !(meta[5].valid && meta[5].mode == MODE_MAIN)
                && !(meta[6].valid && meta[6].mode == MODE_MAIN) && !(meta[7].valid && meta[7].mode == MODE_MAIN)
                && !(meta[8].valid && meta[8].mode == MODE_MAIN) && !(meta[9].valid && meta[9].mode == MODE_MAIN))
          else $error("trk_datapath: modulation changed with a main bin before X9 (slicer copy %0d, control %0d)",
                      slice_mod, modulation);

      // W shifter
      if (w_shift_used)
        assert (shift_fits(even_lane.shift_amount, even_lane.shift_in[0], even_lane.shift_in[1]))
          else $error("trk_datapath: W shift %0d not below 19 or a shifted part leaves 14 bits", even_lane.shift_amount);
      if (w_shift_odd_used)
        assert (shift_fits(odd_lane.shift_amount, odd_lane.shift_in[0], odd_lane.shift_in[1]))
          else $error("trk_datapath: W shift %0d of an odd bin not below 19 or a shifted part leaves 14 bits",
                      odd_lane.shift_amount);

      // sums of parts at the multiplier ports
      if (rot_used)
        assert (sums_fit(rot_ar, rot_ai, rot_br, rot_bi, 1'b1, 1'b0))
          else $error("trk_datapath: a sum of parts of the rotation unit leaves its 18-bit multiplier port");
      if (zf_used)
        assert (sums_fit(zf_ar, zf_ai, zf_br, zf_bi, 1'b1, 1'b0))
          else $error("trk_datapath: a sum of parts of the zero-forcing unit leaves its 18-bit multiplier port");
      if (err_used)
        assert (sums_fit(err_ar, err_ai, err_br, err_bi, 1'b0, 1'b0))
          else $error("trk_datapath: a sum of parts of the error unit leaves its 18-bit multiplier port");
      if (upd_used)
        assert (sums_fit(upd_ar, upd_ai, upd_br, upd_bi, 1'b1, 1'b1))
          else $error("trk_datapath: a sum of parts of the update unit leaves its 18-bit multiplier port");
      if (det_used)
        assert (sums_fit(det_ar, det_ai, det_br, det_bi, 1'b0, 1'b0))
          else $error("trk_datapath: a sum of parts of the determinant unit leaves its 18-bit multiplier port");
      if (adj_used)
        assert (sums_fit(adj_ar, adj_ai, adj_br, adj_bi, 1'b1, 1'b0))
          else $error("trk_datapath: a sum of parts of the adjugate unit leaves its 18-bit multiplier port");
    end

  // COPIES OF THE SLOT PHASE
  always_ff @(posedge clk)
    if (checking)
      assert ({store_phase, rotation_phase, pilot_phase, equalize_phase, error_phase, update_phase,
                  determinant_phase, inverse_phase, rot_phase, upd_phase, adj_phase} == {11{phase}})
        else $error("trk_datapath: a copy of the slot phase differs from the original");
`endif

endmodule
