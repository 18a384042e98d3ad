// One bin's lane of the tracking unit's inversion tail, from the X17 products to the W word of X35.
module trk_inverse_lane
  import trk_math::*;
  import trk_tables::*;
#(
  parameter bit LATE = 1'b0                  // W shifter a cycle behind
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               adv,
  input  logic [1:0]         product_phase,  // phase copy of the unit that forms the X17 products
  input  logic [1:0]         determinant_phase,
  input  logic [1:0]         inverse_phase,
  input  logic               det_imag,
  input  logic [2:0]         inverse_head,
  input  logic [2:0]         inverse_tail,

  // determinant, |dm|^2 and reciprocal products, the Newton result and the adjugate
  input  logic signed [36:0] product_re,
  input  logic signed [36:0] product_im,
  input  logic signed [36:0] newton_r_25,
  input  logic signed [36:0] adjugate_re,
  input  logic signed [36:0] adjugate_im,

  output logic signed [16:0] dmr_19,
  output logic signed [16:0] dmi_19,
  output logic signed [16:0] dmr_26,
  output logic signed [16:0] dmi_26,
  output logic [16:0]        qh_22,
  output logic [16:0]        r0_22,
  output logic [16:0]        r0_23,
  output logic [17:0]        r1_26,
  output logic signed [36:0] gr_27,
  output logic signed [36:0] gi_27,
  output logic [3:0]         wexp_35,
  output logic               clamp_34,
  output logic               clamp_35,
  output logic signed [12:0] wm_35 [8]
);

  // X17 DETERMINANT, X20 SQUARED MAGNITUDE, X27 RECIPROCAL PRODUCT
  // A product of s13 mantissas stays within 2^25 in magnitude and the
  // determinant within 2^26, so their registers are narrower.
  logic signed [26:0] hold_r_17, hold_i_17;
  logic signed [27:0] detr_17, deti_17;
  logic signed [36:0] q_20;

  always_ff @(posedge clk)
    case (product_phase)
      2'd3: begin hold_r_17 <= 27'(product_re); hold_i_17 <= 27'(product_im); end
      2'd0: begin
        detr_17 <= 28'(hold_r_17) - 28'(27'(product_re));
        deti_17 <= 28'(hold_i_17) - 28'(27'(product_im));
      end
      2'd1: q_20 <= product_im;
      default: begin gr_27 <= product_im; gi_27 <= product_re; end
    endcase

  // X18 DETERMINANT SIZE, X19 17-BIT DETERMINANT
  // The determinant is complete on phase 0 of X17, so its size is formed in
  // steps on phases 1 and 2 and selected at the end of the slot.
  logic signed [36:0] detr_18, deti_18;
  logic [5:0] det_bits_18;
  logic signed [6:0] shift [19:21];
  logic [31:0] det_fold;
  logic [3:0]  det_nonzero;
  logic [5:0]  det_size_by_byte [4];

  always_ff @(posedge clk) begin
    if (determinant_phase == 2'd1) det_fold <= 32'(magnitude(48'(detr_17)) | magnitude(48'(deti_17)));
    if (determinant_phase == 2'd2)
      for (int g = 0; g < 4; g++) begin
        det_nonzero[g]      <= |det_fold[8 * g +: 8];
        det_size_by_byte[g] <= 6'(8 * g) + 6'(byte_bits(det_fold[8 * g +: 8]));
      end
  end

  // floor(det 2^(16 - bits)) as one right shift of det * 2^16, large steps
  // first. The s13 mantissas keep bits below 28. One shifter serves both
  // parts, the real part on phase 1 and the imaginary part at the end of the
  // slot, as det_imag selects.
  logic signed [44:0] det_wide;
  logic signed [31:0] det_by16;
  logic signed [19:0] det_by4;
  logic signed [16:0] det_shifted, held_dmr;

  always_comb begin
    det_wide    = {(det_imag ? deti_18[28:0] : detr_18[28:0]), 16'd0};
    det_by16    = det_bits_18[4] ? 32'(det_wide >>> 16) : 32'(det_wide);
    det_by4     = 20'(det_by16 >>> {det_bits_18[3:2], 2'b00});
    det_shifted = 17'(det_by4 >>> det_bits_18[1:0]);
  end

  always_ff @(posedge clk)
    if (determinant_phase == 2'd1) held_dmr <= det_shifted;

  always_ff @(posedge clk)
    if (adv) begin
      detr_18     <= 37'(detr_17);
      deti_18     <= 37'(deti_17);
      begin
        logic [5:0] n;
        n = 0;
        for (int g = 0; g < 4; g++)
          if (det_nonzero[g] && ~|(det_nonzero >> (g + 1))) n |= det_size_by_byte[g];
        det_bits_18 <= n;
      end

      shift[19] <= 7'(det_bits_18) - 7'sd16;
      dmr_19    <= held_dmr;
      dmi_19    <= det_shifted;

      for (int i = 20; i <= 21; i++) shift[i] <= shift[i - 1];
    end

  trk_delay #(.WIDTH(34), .DELAY(7), .RAM(1'b1)) determinant_delay (
    .clk, .rst, .enable(adv), .d({dmr_19, dmi_19}), .q({dmr_26, dmi_26})
  );

  // X21 SIZE OF |dm|^2, X22 SEED
  // The seed index (the six bits below the leading one, which is bit 30 to
  // 33) is registered on phase 2, between the capture of |dm|^2 on phase 1
  // and the end of the slot, to keep the table lookup off that path.
  logic [5:0]  seed_index;

  always_ff @(posedge clk)
    if (determinant_phase == 2'd2) begin
      if (q_20[33])      seed_index <= q_20[32:27];
      else if (q_20[32]) seed_index <= q_20[31:26];
      else if (q_20[31]) seed_index <= q_20[30:25];
      else               seed_index <= q_20[29:24];
    end

  logic [35:0] q_21;
  logic [5:0]  qbits_21;
  logic        singular_21, singular_31;
  logic signed [7:0] base_22, base_30;      // bits(q) + sh
  logic [16:0] r0_21;

  always_ff @(posedge clk)
    if (adv) begin
      q_21        <= 36'(q_20);
      qbits_21    <= q_20[33] ? 6'd34 : q_20[32] ? 6'd33 : q_20[31] ? 6'd32 : q_20[30] ? 6'd31 : 6'd0;
      singular_21 <= q_20 == '0;

      r0_21       <= {1'b0, inv_seed(seed_index)};

      begin
        logic [35:0] qn;
        case (qbits_21)
          6'd31:   qn = q_21 << 2;
          6'd32:   qn = q_21 << 1;
          6'd33:   qn = q_21;
          6'd34:   qn = q_21 >> 1;
          default: qn = '0;
        endcase
        qh_22 <= qn[32:16];
        r0_22 <= r0_21;
      end

      r0_23 <= r0_22;
      r1_26 <= 18'(newton_r_25 >>> 16);

      base_22 <= 8'(qbits_21) + 8'(shift[21]);
    end

  trk_delay #(.WIDTH(8), .DELAY(8), .RAM(1'b1)) base_delay (
    .clk, .rst, .enable(adv), .d(base_22), .q(base_30)
  );

  trk_delay #(.WIDTH(1), .DELAY(10)) singular_delay (
    .clk, .rst, .enable(adv), .d(singular_21), .q(singular_31)
  );

  // X29 FOLD OF THE UNSCALED INVERSE
  // Pair 0 of a bin arrives on phase 3 and starts a new fold, and the fold
  // is complete when X30 is loaded.
  logic [47:0] fold_29;

  always_ff @(posedge clk)
    fold_29 <= (inverse_phase == 2'd3 ? '0 : fold_29) | magnitude(48'(adjugate_re)) | magnitude(48'(adjugate_im));

  // UNSCALED INVERSE RING
  // Each pair is written into distributed RAM as it leaves the unit that
  // forms the adjugate and read back five slots later in X34. Pair 0 arrives
  // on the last phase of X28, so it is written under the next slot's index.
  logic [63:0] inverse_ring [32];

  always_ff @(posedge clk)
    inverse_ring[{inverse_head + 3'(adv), 2'(inverse_phase + 2'd1)}] <= {adjugate_re[31:0], adjugate_im[31:0]};

  // X30 BYTE SIZES, X31 SIZE, X32 EXPONENT
  // The byte sizes are taken straight from the completed fold, and the
  // exponent, shift and clamp wait one slot in X33, where they are narrower
  // than the fold.
  logic [5:0]  nonzero_30;
  logic [5:0]  size_by_byte [6];
  logic signed [7:0] size_low_by_byte [6];
  logic [5:0]  size_31;
  logic signed [7:0] base_31, base_low_31, size_low_31;
  logic [3:0]  wexp [32:35];
  logic [4:0]  amount_32, amount_33;        // below 19 unless clamped
  logic clamp [32:35];

  always_ff @(posedge clk)
    if (adv) begin
      for (int g = 0; g < 6; g++) begin
        nonzero_30[g]       <= |fold_29[8 * g +: 8];
        size_by_byte[g]     <= 6'(8 * g) + 6'(byte_bits(fold_29[8 * g +: 8]));
        size_low_by_byte[g] <= 8'(8 * g - 13) + 8'(byte_bits(fold_29[8 * g +: 8]));
      end
      base_31     <= base_30;
      base_low_31 <= base_30 - 8'sd28;

      // the in-range shift bits(q) + sh - 12 - f is just size - 12
      begin
        logic [5:0] n;
        logic [7:0] low;
        n = 0;
        low = 8'(-13);
        for (int g = 0; g < 6; g++)
          if (nonzero_30[g] && ~|(nonzero_30 >> (g + 1))) begin
            n |= size_by_byte[g];
            low = size_low_by_byte[g];
          end
        size_31     <= n;
        size_low_31 <= low;
      end

      begin
        logic signed [7:0] raw, amount;
        raw = base_31 - 8'(size_31);
        amount = raw > 8'sd15 ? base_low_31 : size_low_31;
        wexp[32]  <= raw > 8'sd15 ? 4'd15 : 4'(raw);
        amount_32 <= 5'(amount);
        clamp[32] <= raw < 0 || singular_31 || amount < 0;
      end

      wexp[33]  <= wexp[32];
      amount_33 <= amount_32;
      clamp[33] <= clamp[32];
      wexp[34]  <= wexp[33];
      clamp[34] <= clamp[33];
      wexp[35]  <= clamp[34] ? 4'd0 : wexp[34];
      clamp[35] <= clamp[34];
    end

  assign wexp_35  = wexp[35];
  assign clamp_34 = clamp[34];
  assign clamp_35 = clamp[35];

  // X34 W MANTISSAS
  // One pair of parts per phase through a shared shifter, so the last pair
  // lands on phase 1 of X35. Unless the bin is clamped, the amount is at
  // least bits - 13 of its largest part, so a shifted part fits 14 bits and
  // only those are formed. The large steps come first, so each step forms
  // only the bits the later ones need.
  function automatic logic signed [13:0] w_shift(input logic signed [31:0] x, input logic [4:0] amount);
    logic signed [28:0] by16;
    logic signed [16:0] by4;
    by16 = amount[4] ? 29'(x >>> 16) : 29'(x);
    by4  = 17'(by16 >>> {amount[3:2], 2'b00});
    return 14'(by4 >>> amount[1:0]);
  endfunction

  logic [4:0] amount_34, amount_d;
  logic signed [31:0] chosen [2];
  logic [1:0] pair_d;

  always_ff @(posedge clk) begin
    if (adv) amount_34 <= amount_33;
    chosen[0] <= inverse_ring[{inverse_tail, inverse_phase}][63:32];
    chosen[1] <= inverse_ring[{inverse_tail, inverse_phase}][31:0];
    amount_d  <= amount_34;
    pair_d    <= inverse_phase;
  end

  // A late lane registers the shifter's input once more, so its W is
  // complete on phase 3 of X35, a cycle after that of a lane on time.
  logic signed [31:0] shift_in [2];
  logic [4:0] shift_amount;
  logic [1:0] shift_pair;

  if (LATE) begin : g_late
    always_ff @(posedge clk) begin
      shift_in     <= chosen;
      shift_amount <= amount_d;
      shift_pair   <= pair_d;
    end
  end else begin : g_on_time
    assign shift_in     = chosen;
    assign shift_amount = amount_d;
    assign shift_pair   = pair_d;
  end

  logic signed [13:0] shifted [2];
  logic [1:0] pair_dd;
  logic signed [12:0] wm [8];

  always_ff @(posedge clk) begin
    shifted[0] <= w_shift(shift_in[0], shift_amount);
    shifted[1] <= w_shift(shift_in[1], shift_amount);
    pair_dd    <= shift_pair;
    wm[2 * pair_dd]     <= round_sat13(48'(shifted[0]));
    wm[2 * pair_dd + 1] <= round_sat13(48'(shifted[1]));
  end

  for (genvar n = 0; n < 8; n++) begin : g_word
    assign wm_35[n] = wm[n];
  end

endmodule
