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
  input  logic [1:0]         prbs_sign,     // one cycle after prbs_addr

  // read port for the smoothing pass, data two cycles later
  input  logic               rd_smooth,
  input  logic [10:0]        rd_addr,
  output logic [35:0]        rd_data,

  output logic               done,
  output logic [7:0]         done_seq,
  output logic               done_training,
  output logic [2:0]         done_shift
);

  // range tests as bit logic, to keep them off the carry chains
  function automatic logic low_band(input logic [10:0] n);  // n <= 768
    return !n[10] && (n[9:8] != 2'b11 || n[7:0] == 8'd0);
  endfunction

  function automatic logic [10:0] used_of(input logic [10:0] n);
    return low_band(n) ? n + 11'd767 : n - 11'd1280;
  endfunction

  function automatic logic is_used(input logic [10:0] n);
    return (n != 0) && (low_band(n) || (n[10] && n[9:8] != 2'b00));
  endfunction

  // -1, 0 or +1 with a dead zone of 23 LSB
  function automatic logic signed [1:0] quant(input logic signed [17:0] x);
    logic [16:0] m;
    m = x[17] ? ~x[16:0] : x[16:0];           // |x| - 1 when negative
    if (m[16:5] != '0 || (m[4] && (m[3] || (x[17] ? m[2] && m[1] : m[2] && m[1] && m[0]))))
      return x[17] ? -2'sd1 : 2'sd1;
    return 2'sd0;
  endfunction

  // The engine registers its bins, so they are used here without another
  // input register.
  assign prbs_addr = used_of(bin_index);

  // INPUT
  logic               s1_valid, s1_first, s1_last, s1_used, s1_pair;
  logic [10:0]        s1_addr;
  logic signed [17:0] s1_i, s1_q;
  logic [7:0]         seq_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= bin_valid;

  always_ff @(posedge clk) begin
    s1_first     <= bin_first;
    s1_last      <= bin_last;
    s1_used      <= is_used(bin_index);
    s1_pair      <= bin_index[0] && is_used(bin_index) && is_used({bin_index[10:1], 1'b0});
    s1_addr      <= used_of(bin_index);
    s1_i         <= bin_i;
    s1_q         <= bin_q;
    if (bin_valid && bin_last)
      seq_hold <= bin_tag.seq;
  end

  // CONJUGATE TRAINING PRODUCT
  // u = y conj(p) = pr (yr + c yi) + j pr (yi - c yr) with c = pr pi, in two
  // stages because one carry chain cannot take both signs. The saturation of
  // pr times the s19 sum is decided from the sum itself, beside the chain.
  function automatic logic signed [17:0] signed_sat(input logic signed [18:0] x, input logic negate);
    logic signed [18:0] flipped;
    logic               zero, high, low;
    flipped = x ^ {19{negate}};
    zero    = x[16:0] == '0;
    high    = negate ? x[18] && (!x[17] || zero) : !x[18] && x[17];
    low     = negate ? !x[18] && x[17] && !zero : x[18] && !x[17];
    if (high)
      return 18'sd131071;
    if (low)
      return -18'sd131072;
    return 18'(flipped + 19'(negate));
  endfunction

  logic               mixed;
  logic               s2_valid, s2_first, s2_last, s2_used, s2_pair, s2_negate;
  logic [10:0]        s2_addr;
  logic signed [18:0] s2_part_i, s2_part_q;
  logic               s3_valid, s3_first, s3_last, s3_used, s3_pair;
  logic [10:0]        s3_addr;
  logic signed [17:0] s3_zi, s3_zq;

  assign mixed = prbs_sign[1] ^ prbs_sign[0];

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
    s2_addr   <= s1_addr;
    s2_negate <= prbs_sign[1];
    s2_part_i <= mixed ? 19'(s1_i) - 19'(s1_q) : 19'(s1_i) + 19'(s1_q);
    s2_part_q <= mixed ? 19'(s1_q) + 19'(s1_i) : 19'(s1_q) - 19'(s1_i);

    s3_first  <= s2_first;
    s3_last   <= s2_last;
    s3_used   <= s2_used;
    s3_pair   <= s2_pair;
    s3_addr   <= s2_addr;
    s3_zi     <= signed_sat(s2_part_i, s2_negate);
    s3_zq     <= signed_sat(s2_part_q, s2_negate);
  end

  // LS BUFFER
  // Three banks of 512 words, each read into its own register before the bank
  // select, to keep the block RAM output delay out of the select logic. A read
  // returns two cycles after its address, from the select. The bins of a
  // symbol never read and write one address on the same cycle, so the RAM
  // needs no collision bypass. The neighbour of an odd bin is an
  // even bin, which the bit-reversed order delivers in the first half.
  logic [10:0] read_addr;
  logic [35:0] bank_q [3];
  logic [1:0]  bank_sel, bank_sel_q;

  // an odd bin's neighbour sits at the next lower used index
  assign read_addr = rd_smooth ? rd_addr : s1_addr - 11'd1;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    (* no_rw_check *)
    logic [35:0] ls_ram [512];
    logic [35:0] bank_data;

    always_ff @(posedge clk)
      if (s3_valid && s3_used && s3_addr[10:9] == 2'(b))
        ls_ram[s3_addr[8:0]] <= {s3_zi, s3_zq};

    always_ff @(posedge clk) begin
      bank_data <= ls_ram[read_addr[8:0]];
      bank_q[b] <= bank_data;
    end
  end

  logic signed [1:0] nb_qi, nb_qq;           // quantized neighbour for the metric

  assign rd_data = bank_q[bank_sel_q];

  always_ff @(posedge clk) begin
    bank_sel   <= read_addr[10:9];
    bank_sel_q <= bank_sel;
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

  // products of -1, 0 and +1 as sign logic, to keep them out of the multipliers
  function automatic logic signed [1:0] tri_mul(input logic signed [1:0] a, input logic signed [1:0] b);
    if (a == 2'sd0 || b == 2'sd0)
      return 2'sd0;
    return (a[1] ^ b[1]) ? -2'sd1 : 2'sd1;
  endfunction

  logic signed [2:0]  term_r, term_i;
  logic               s5_valid, s5_first, s5_last;
  logic signed [2:0]  s5_term_r, s5_term_i;
  logic signed [11:0] acc_r, acc_i;
  logic               s6_last;

  always_comb begin
    term_r = s4_pair ? 3'(tri_mul(s4_qi, nb_qi)) + 3'(tri_mul(s4_qq, nb_qq)) : 3'sd0;
    term_i = s4_pair ? 3'(tri_mul(s4_qq, nb_qi)) - 3'(tri_mul(s4_qi, nb_qq)) : 3'sd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) s5_valid <= 1'b0;
    else     s5_valid <= s4_valid;

  always_ff @(posedge clk) begin
    s5_first  <= s4_first;
    s5_last   <= s4_last;
    s5_term_r <= term_r;
    s5_term_i <= term_i;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      acc_r   <= '0;
      acc_i   <= '0;
      s6_last <= 1'b0;
    end else begin
      s6_last <= s5_valid && s5_last;
      if (s5_valid) begin
        acc_r <= (s5_first ? 12'sd0 : acc_r) + 12'(s5_term_r);
        acc_i <= (s5_first ? 12'sd0 : acc_i) + 12'(s5_term_i);
      end
    end
  end

  // DECISION
  logic [11:0] abs_r, abs_i;
  logic [11:0] s7_abs_r, s7_abs_i;
  logic        s7_last;

  assign abs_r = acc_r[11] ? 12'(-acc_r) : 12'(acc_r);
  assign abs_i = acc_i[11] ? 12'(-acc_i) : 12'(acc_i);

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
    s7_abs_r      <= abs_r;
    s7_abs_i      <= abs_i;
    done_seq      <= seq_hold;
    done_training <= (13'(s7_abs_r) + 13'(s7_abs_i)) >= 13'(THRESHOLD);
    done_shift    <= shift_hold;
  end

endmodule
