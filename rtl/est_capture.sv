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

  // -1, 0 or +1 with a dead zone of 23 LSB, held as {sign, nonzero}, so that
  // a zero is not a reset of its register
  function automatic logic [1:0] quant(input logic signed [17:0] x);
    logic [16:0] m;
    m = x[17] ? ~x[16:0] : x[16:0];           // |x| - 1 when negative
    return {x[17], m[16:5] != '0 || (m[4] && (m[3] || (x[17] ? m[2] && m[1] : m[2] && m[1] && m[0])))};
  endfunction

  function automatic logic signed [2:0] level(input logic [1:0] q);
    return q[0] ? (q[1] ? -3'sd1 : 3'sd1) : 3'sd0;
  endfunction

  // The engine registers its bins, so they address the sign table directly.
  assign prbs_addr = bin_index;

  // INPUT
  // The sum and difference of the components do not depend on the training
  // signs, so they are formed while the signs are read.
  logic               s0_valid, s0_first, s0_last, s0_used, s0_pair;
  logic [10:0]        s0_bin;
  logic signed [17:0] s0_i, s0_q;
  logic               s1_valid, s1_first, s1_last, s1_used, s1_pair;
  logic [10:0]        s1_bin;
  logic signed [18:0] s1_sum, s1_diff;      // yr + yi, yr - yi
  logic [7:0]         seq_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]        sum_diff;             // bit 19 separates the values
  /* verilator lint_on UNUSEDSIGNAL */

  // Both values share one carry chain. The bit between them has both inputs
  // set, which carries one into the upper value and stops the carry of the
  // lower one.
  assign sum_diff = {19'(s0_i), 1'b1, 19'(s0_i)} + {~19'(s0_q), 1'b1, 19'(s0_q)};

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
    s1_sum   <= sum_diff[18:0];
    s1_diff  <= sum_diff[38:20];
  end

  // CONJUGATE TRAINING PRODUCT
  // u = y conj(p) = pr (yr + c yi) + j pr (yi - c yr) with c = pr pi. For
  // c = +1 that is pr (yr + yi) - j pr (yr - yi), for c = -1 it is
  // pr (yr - yi) + j pr (yr + yi), so each part selects the sum or the
  // difference and negates it, the real part by pr and the imaginary part
  // by -pi. The negation is taken in 20 bits, so that -2^18 turns positive
  // before the saturation. Both parts share one carry chain as above, with
  // the bit between them set to the carry in of the upper part.
  function automatic logic signed [17:0] saturate(input logic signed [19:0] v);
    if (v[19:17] != {3{v[19]}})
      return v[19] ? -18'sd131072 : 18'sd131071;
    return v[17:0];
  endfunction

  logic               mixed, negate_i, negate_q;
  logic signed [18:0] pick_i, pick_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0]        signed_parts;         // bit 20 separates the values
  /* verilator lint_on UNUSEDSIGNAL */
  logic               s2_valid, s2_first, s2_last, s2_used, s2_pair;
  logic [10:0]        s2_bin;
  logic signed [17:0] s2_zi, s2_zq;

  assign mixed        = prbs_sign[1] ^ prbs_sign[0];
  assign negate_i     = prbs_sign[1];
  assign negate_q     = !prbs_sign[0];
  assign pick_i       = mixed ? s1_diff : s1_sum;
  assign pick_q       = mixed ? s1_sum : s1_diff;
  assign signed_parts = {20'(pick_q) ^ {20{negate_q}}, negate_q, 20'(pick_i) ^ {20{negate_i}}}
                      + {20'd0, negate_q, 20'd0} + 41'(negate_i);

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid;

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_last  <= s1_last;
    s2_used  <= s1_used;
    s2_pair  <= s1_pair;
    s2_bin   <= s1_bin;
    s2_zi    <= saturate(signed_parts[19:0]);
    s2_zq    <= saturate(signed_parts[40:21]);
  end

  // LS BUFFER
  // Three banks of 512 words. A bank that is not addressed clears its read
  // through the block RAM's own synchronous reset, so the bank select is an
  // OR into one register. A read returns two cycles after its bin. The bins
  // of a symbol never read and write one address on the same cycle, so the
  // RAM needs no collision bypass. The neighbour of an odd bin is the even
  // bin below it, which the bit-reversed order delivers in the first half.
  logic [10:0] read_bin;
  logic [2:0][35:0] bank_data;

  assign read_bin = rd_smooth ? rd_addr : {s0_bin[10:1], 1'b0};

  for (genvar b = 0; b < 3; b++) begin : g_bank
    (* no_rw_check *)
    logic [35:0] ls_ram [512];
    logic        bank_we;

    assign bank_we = s2_valid && s2_used && bank_of(s2_bin[10:8]) == 2'(b);

    always_ff @(posedge clk)
      if (bank_we)
        ls_ram[word_of(s2_bin)] <= {s2_zi, s2_zq};

    always_ff @(posedge clk)
      if (bank_of(read_bin[10:8]) != 2'(b))
        bank_data[b] <= '0;
      else
        bank_data[b] <= ls_ram[word_of(read_bin)];

`ifndef SYNTHESIS
    // the bank is read on every cycle, but only a smoothing read or a neighbour read is used
    rw_check #(.NAME($sformatf("est_capture: LS bank %0d", b)), .WIDTH(9)) bank_check (
      .clk,
      .read          ((rd_smooth || (s0_valid && s0_pair)) && bank_of(read_bin[10:8]) == 2'(b)),
      .write         (bank_we),
      .read_address  (word_of(read_bin)),
      .write_address (word_of(s2_bin))
    );
`endif
  end

  logic [1:0]        nb_qi, nb_qq;           // quantized neighbour for the metric

  always_ff @(posedge clk) begin
    rd_data <= bank_data[0] | bank_data[1] | bank_data[2];
    nb_qi   <= quant($signed(rd_data[35:18]));
    nb_qq   <= quant($signed(rd_data[17:0]));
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
      peak_done <= s2_valid && s2_last;
      if (s2_valid) begin
        if (s2_used)
          peak <= (s2_first ? 17'd0 : peak) | magnitude(s2_zi) | magnitude(s2_zq);
        else if (s2_first)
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
  logic              s3_valid, s3_first, s3_last, s3_pair;
  logic [1:0]        s3_qi, s3_qq;

  always_ff @(posedge clk or posedge rst)
    if (rst) s3_valid <= 1'b0;
    else     s3_valid <= s2_valid;

  always_ff @(posedge clk) begin
    s3_first <= s2_first;
    s3_last  <= s2_last;
    s3_pair  <= s2_pair;
    s3_qi    <= quant(s2_zi);
    s3_qq    <= quant(s2_zq);
  end

  // The sums Cr + Ci and Cr - Ci are accumulated instead of Cr and Ci,
  // because |Cr| + |Ci| is the larger of their magnitudes. With the
  // neighbour (c, d) turned by 45 degrees to e = c - d and f = c + d, a term
  // is a e + b f or a f - b e, products of -1, 0 and +1 with -2 to 2.
  function automatic logic signed [2:0] sign_mul(input logic [1:0] a, input logic signed [2:0] x);
    return !a[0] ? 3'sd0 : a[1] ? -x : x;
  endfunction

  logic signed [2:0]  nb_e, nb_f;
  logic signed [2:0]  term_plus, term_minus;        // Cr + Ci and Cr - Ci terms
  logic               s4_valid, s4_first, s4_last;
  logic signed [2:0]  s4_term_plus, s4_term_minus;
  logic signed [11:0] acc_plus, acc_minus;
  logic               s5_last;

  always_comb begin
    nb_e       = level(nb_qi) - level(nb_qq);
    nb_f       = level(nb_qi) + level(nb_qq);
    // pairs only, by an AND, which needs no reset net of its own
    term_plus  = (sign_mul(s3_qi, nb_e) + sign_mul(s3_qq, nb_f)) & {3{s3_pair}};
    term_minus = (sign_mul(s3_qi, nb_f) - sign_mul(s3_qq, nb_e)) & {3{s3_pair}};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) s4_valid <= 1'b0;
    else     s4_valid <= s3_valid;

  always_ff @(posedge clk) begin
    s4_first      <= s3_first;
    s4_last       <= s3_last;
    s4_term_plus  <= term_plus;
    s4_term_minus <= term_minus;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      acc_plus  <= '0;
      acc_minus <= '0;
      s5_last   <= 1'b0;
    end else begin
      s5_last <= s4_valid && s4_last;
      if (s4_valid) begin
        acc_plus  <= (s4_first ? 12'sd0 : acc_plus) + 12'(s4_term_plus);
        acc_minus <= (s4_first ? 12'sd0 : acc_minus) + 12'(s4_term_minus);
      end
    end
  end

  // DECISION
  // |x| >= THRESHOLD, with ~x = |x| - 1 when x is negative
  function automatic logic exceeds(input logic signed [11:0] x);
    return x[11] ? at_least({5'b0, ~x[10:0]}, 16'(THRESHOLD - 1)) : at_least({5'b0, x[10:0]}, 16'(THRESHOLD));
  endfunction

  // done takes one cycle more than the metric needs, to keep the
  // classification latency
  logic s6_exceeds;
  logic s6_last, s7_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s6_last <= 1'b0;
      s7_last <= 1'b0;
      done    <= 1'b0;
    end else begin
      s6_last <= s5_last;
      s7_last <= s6_last;
      done    <= s7_last;
    end
  end

  always_ff @(posedge clk)
    s6_exceeds <= exceeds(acc_plus) || exceeds(acc_minus);

  // The holding registers do not change for thousands of cycles after done.
  assign done_seq      = seq_hold;
  assign done_training = s6_exceeds;
  assign done_shift    = shift_hold;

endmodule
