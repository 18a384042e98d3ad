// LS product, LS buffer and training metric of one antenna's bins.
module est_capture import darter_pkg::*; #(
  parameter int THRESHOLD = 640
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               bin_valid,
  input  logic               bin_first,
  input  logic               bin_last,
  input  logic [10:0]        bin_index,
  input  logic signed [17:0] bin_i,
  input  logic signed [17:0] bin_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  sym_tag_t           bin_tag,       // sector bits are fixed per instance
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [10:0]        prbs_addr,
  input  logic [1:0]         prbs_sign,     // two cycles after prbs_addr

  // read port for the smoothing pass by bin, data two cycles later
  input  logic               rd_smooth,
  input  logic [10:0]        rd_addr,
  output logic [35:0]        rd_data,

  output logic               done,
  output logic [7:0]         done_seq,
  output logic               done_training,
  output logic [2:0]         done_shift
);

  // The LS buffer is addressed by bin, not by used index, so that no address
  // needs an adder. Bins 1 to 511 go to bank 0, bins 1536 to 2047 to bank 1,
  // and bins 512 to 767 and 1280 to 1535 share bank 2. Bin 768 would collide
  // with bin 1280 there, so it takes the free word 0 of bank 0.
  function automatic logic is_used(input logic [10:0] n);
    return n[10:9] == 2'b00 ? n[8:0] != '0
         : n[10:9] == 2'b01 ? !n[8] || n[7:0] == '0
         : n[10:9] == 2'b10 ? n[8] : 1'b1;
  endfunction

  function automatic logic [1:0] bank_of(input logic [10:8] n);
    return n[10:9] == 2'b11 ? 2'd1 : n[10:9] == 2'b00 || n == 3'b011 ? 2'd0 : 2'd2;
  endfunction

  function automatic logic [8:0] word_of(input logic [10:0] n);
    return {n[8] && n[10:9] != 2'b01, n[7:0]};
  endfunction

  // -1, 0 or +1 with a dead zone of 23 LSB
  function automatic logic signed [1:0] quant(input logic signed [17:0] x);
    logic [16:0] m;
    m = x[17] ? ~x[16:0] : x[16:0];           // |x| - 1 when negative
    if (m[16:5] != '0 || (m[4] && (m[3] || (x[17] ? m[2] && m[1] : m[2] && m[1] && m[0]))))
      return x[17] ? -2'sd1 : 2'sd1;
    return 2'sd0;
  endfunction

  // The engine registers its bins, so they address the sign table directly.
  assign prbs_addr = bin_index;

  // INPUT
  // two stages, in step with the training signs
  logic               s0_valid, s0_first, s0_last, s0_used, s0_pair;
  logic [10:0]        s0_bin;
  logic signed [17:0] s0_i, s0_q;
  logic               s1_valid, s1_first, s1_last, s1_used, s1_pair;
  logic [10:0]        s1_bin;
  logic signed [17:0] s1_i, s1_q;
  logic [7:0]         seq_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s0_valid <= bin_valid;
      s1_valid <= s0_valid;
    end

  always_ff @(posedge clk) begin
    s0_first <= bin_first;
    s0_last  <= bin_last;
    s0_used  <= is_used(bin_index);
    s0_pair  <= bin_index[0] && is_used(bin_index) && is_used({bin_index[10:1], 1'b0});
    s0_bin   <= bin_index;
    s0_i     <= bin_i;
    s0_q     <= bin_q;
    if (bin_valid && bin_last)
      seq_hold <= bin_tag.seq;

    s1_first <= s0_first;
    s1_last  <= s0_last;
    s1_used  <= s0_used;
    s1_pair  <= s0_pair;
    s1_bin   <= s0_bin;
    s1_i     <= s0_i;
    s1_q     <= s0_q;
  end

  // CONJUGATE TRAINING PRODUCT
  // u = y conj(p) = pr (yr + c yi) + j pr (yi - c yr) with c = pr pi, in two
  // stages because one carry chain cannot take both signs. The sign pr is
  // applied in 20 bits, so that -2^18 turns positive before the saturation.
  // Each stage puts both of its values on one carry chain. The bit between
  // them has both inputs set to the carry in of the upper value, which passes
  // it on and stops the carry of the lower one.
  function automatic logic signed [17:0] saturate(input logic signed [19:0] v);
    if (v[19:17] != {3{v[19]}})
      return v[19] ? -18'sd131072 : 18'sd131071;
    return v[17:0];
  endfunction

  logic               mixed;
  logic               s2_valid, s2_first, s2_last, s2_used, s2_pair, s2_negate;
  logic [10:0]        s2_bin;
  logic signed [18:0] s2_part_i, s2_part_q;
  logic signed [18:0] addend_i, addend_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]        parts;                // bit 19 separates the values
  logic [40:0]        signed_parts;         // bit 20 separates the values
  /* verilator lint_on UNUSEDSIGNAL */
  logic               s3_valid, s3_first, s3_last, s3_used, s3_pair;
  logic [10:0]        s3_bin;
  logic signed [17:0] s3_zi, s3_zq;

  assign mixed = prbs_sign[1] ^ prbs_sign[0];

  assign addend_i     = 19'(s1_i) ^ {19{!mixed}};
  assign addend_q     = 19'(s1_q) ^ {19{mixed}};
  assign parts        = {19'(s1_q), !mixed, 19'(s1_i)} + {addend_i, !mixed, addend_q} + 39'(mixed);
  assign signed_parts = {20'(s2_part_q) ^ {20{s2_negate}}, s2_negate, 20'(s2_part_i) ^ {20{s2_negate}}}
                      + {20'd0, s2_negate, 20'd0} + 41'(s2_negate);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end

  always_ff @(posedge clk) begin
    s2_first  <= s1_first;
    s2_last   <= s1_last;
    s2_used   <= s1_used;
    s2_pair   <= s1_pair;
    s2_bin    <= s1_bin;
    s2_negate <= prbs_sign[1];
    s2_part_i <= parts[18:0];
    s2_part_q <= parts[38:20];

    s3_first  <= s2_first;
    s3_last   <= s2_last;
    s3_used   <= s2_used;
    s3_pair   <= s2_pair;
    s3_bin    <= s2_bin;
    s3_zi     <= saturate(signed_parts[19:0]);
    s3_zq     <= saturate(signed_parts[40:21]);
  end

  // LS BUFFER
  // Three banks of 512 words. Each bank is read into its own register, which
  // is cleared unless its bank was addressed, so the bank select is an OR and
  // the block RAM output delay stays out of it. A read returns two cycles
  // after its bin. The bins of a symbol never read and write one address on
  // the same cycle, so the RAM needs no collision bypass. The neighbour of an
  // odd bin is the even bin below it, which the bit-reversed order delivers
  // in the first half.
  logic [10:0] read_bin;
  logic [35:0] bank_q [3];
  logic [1:0]  bank_sel;

  assign read_bin = rd_smooth ? rd_addr : {s1_bin[10:1], 1'b0};

  for (genvar b = 0; b < 3; b++) begin : g_bank
    (* no_rw_check *)
    logic [35:0] ls_ram [512];
    logic [35:0] bank_data;

    always_ff @(posedge clk)
      if (s3_valid && s3_used && bank_of(s3_bin[10:8]) == 2'(b))
        ls_ram[word_of(s3_bin)] <= {s3_zi, s3_zq};

    always_ff @(posedge clk) begin
      bank_data <= ls_ram[word_of(read_bin)];
      bank_q[b] <= bank_sel == 2'(b) ? bank_data : '0;
    end
  end

  logic signed [1:0] nb_qi, nb_qq;           // quantized neighbour for the metric

  assign rd_data = bank_q[0] | bank_q[1] | bank_q[2];

  always_ff @(posedge clk) begin
    bank_sel   <= bank_of(read_bin[10:8]);
    nb_qi      <= quant($signed(rd_data[35:18]));
    nb_qq      <= quant($signed(rd_data[17:0]));
  end

  // PEAK
  function automatic logic [16:0] magnitude(input logic signed [17:0] x);
    return x[17] ? ~x[16:0] : x[16:0];
  endfunction

  logic [16:0] peak;
  logic        peak_done;
  logic [2:0]  shift_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      peak      <= '0;
      peak_done <= 1'b0;
    end else begin
      peak_done <= s3_valid && s3_last;
      if (s3_valid) begin
        if (s3_used)
          peak <= (s3_first ? 17'd0 : peak) | magnitude(s3_zi) | magnitude(s3_zq);
        else if (s3_first)
          peak <= '0;
      end
    end
  end

  // inverse pass input shift clip(bits - 13, 0, 4)
  always_ff @(posedge clk)
    if (peak_done)
      shift_hold <= 3'(|peak[16:15]) + 3'(|peak[16:14]) + 3'(|peak[16:13]) + 3'(|peak[16:12]);

  // NEIGHBOUR METRIC
  // The neighbour's read returns with the product.
  logic              s4_valid, s4_first, s4_last, s4_pair;
  logic signed [1:0] s4_qi, s4_qq;

  always_ff @(posedge clk or posedge rst)
    if (rst) s4_valid <= 1'b0;
    else     s4_valid <= s3_valid;

  always_ff @(posedge clk) begin
    s4_first <= s3_first;
    s4_last  <= s3_last;
    s4_pair  <= s3_pair;
    s4_qi    <= quant(s3_zi);
    s4_qq    <= quant(s3_zq);
  end

  // The sums Cr + Ci and Cr - Ci are accumulated instead of Cr and Ci,
  // because |Cr| + |Ci| is the larger of their magnitudes. With the
  // neighbour (c, d) turned by 45 degrees to e = c - d and f = c + d, a term
  // is a e + b f or a f - b e, products of -1, 0 and +1 with -2 to 2.
  function automatic logic signed [2:0] sign_mul(input logic signed [1:0] a, input logic signed [2:0] x);
    return a == 2'sd0 ? 3'sd0 : a[1] ? -x : x;
  endfunction

  logic signed [2:0]  nb_e, nb_f;
  logic signed [2:0]  term_plus, term_minus;        // Cr + Ci and Cr - Ci terms
  logic               s5_valid, s5_first, s5_last;
  logic signed [2:0]  s5_term_plus, s5_term_minus;
  logic signed [11:0] acc_plus, acc_minus;
  logic               s6_last;

  always_comb begin
    nb_e       = 3'(nb_qi) - 3'(nb_qq);
    nb_f       = 3'(nb_qi) + 3'(nb_qq);
    term_plus  = s4_pair ? sign_mul(s4_qi, nb_e) + sign_mul(s4_qq, nb_f) : 3'sd0;
    term_minus = s4_pair ? sign_mul(s4_qi, nb_f) - sign_mul(s4_qq, nb_e) : 3'sd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) s5_valid <= 1'b0;
    else     s5_valid <= s4_valid;

  always_ff @(posedge clk) begin
    s5_first      <= s4_first;
    s5_last       <= s4_last;
    s5_term_plus  <= term_plus;
    s5_term_minus <= term_minus;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      acc_plus  <= '0;
      acc_minus <= '0;
      s6_last   <= 1'b0;
    end else begin
      s6_last <= s5_valid && s5_last;
      if (s5_valid) begin
        acc_plus  <= (s5_first ? 12'sd0 : acc_plus) + 12'(s5_term_plus);
        acc_minus <= (s5_first ? 12'sd0 : acc_minus) + 12'(s5_term_minus);
      end
    end
  end

  // DECISION
  // |x| >= THRESHOLD, with ~x = |x| - 1 when x is negative
  function automatic logic exceeds(input logic signed [11:0] x);
    return x[11] ? at_least({5'b0, ~x[10:0]}, 16'(THRESHOLD - 1)) : at_least({5'b0, x[10:0]}, 16'(THRESHOLD));
  endfunction

  logic s7_exceeds;
  logic s7_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s7_last <= 1'b0;
      done    <= 1'b0;
    end else begin
      s7_last <= s6_last;
      done    <= s7_last;
    end
  end

  always_ff @(posedge clk) begin
    s7_exceeds    <= exceeds(acc_plus) || exceeds(acc_minus);
    done_seq      <= seq_hold;
    done_training <= s7_exceeds;
    done_shift    <= shift_hold;
  end

endmodule
