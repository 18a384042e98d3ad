// LS product, LS buffer and training metric of one antenna's bins.
module est_capture import darter_pkg::*; #(
  parameter int DEAD_ZONE = 16,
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
  input  sym_tag_t           bin_tag,

  output logic [10:0]        prbs_addr,
  input  logic [1:0]         prbs_sign,     // one cycle after prbs_addr

  // read port for the smoothing pass, data one cycle later
  input  logic               rd_smooth,
  input  logic [10:0]        rd_addr,
  output logic [35:0]        rd_data,

  output logic               done,
  output logic [7:0]         done_seq,
  output logic               done_training,
  output logic [2:0]         done_shift
);

  localparam logic signed [17:0] INV_SQRT2 = 18'sd92682;

  function automatic logic [10:0] used_of(input logic [10:0] n);
    if (n <= 11'd768)
      return n + 11'd767;
    return n - 11'd1280;
  endfunction

  function automatic logic is_used(input logic [10:0] n);
    return (n != 0) && (n <= 11'd768 || n >= 11'd1280);
  endfunction

  function automatic logic signed [1:0] quant(input logic signed [17:0] x);
    if (x >= 18'(DEAD_ZONE))
      return 2'sd1;
    if (x <= -18'(DEAD_ZONE))
      return -2'sd1;
    return 2'sd0;
  endfunction

  // INPUT REGISTER
  logic               s0_valid, s0_first, s0_last;
  logic [10:0]        s0_index;
  logic signed [17:0] s0_i, s0_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) s0_valid <= 1'b0;
    else     s0_valid <= bin_valid;

  /* verilator lint_off UNUSEDSIGNAL */
  sym_tag_t s0_tag;                         // sector bits are fixed per instance
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    s0_tag   <= bin_tag;
    s0_first <= bin_first;
    s0_last  <= bin_last;
    s0_index <= bin_index;
    s0_i     <= bin_i;
    s0_q     <= bin_q;
  end

  assign prbs_addr = used_of(s0_index);

  // SCALE BY 1/SQRT2
  logic               s1_valid, s1_first, s1_last, s1_used, s1_pair;
  logic [10:0]        s1_addr, s1_neighbour;
  logic [7:0]         s1_seq;
  logic signed [17:0] s1_i, s1_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= s0_valid;

  always_ff @(posedge clk) begin
    s1_first     <= s0_first;
    s1_last      <= s0_last;
    s1_used      <= is_used(s0_index);
    s1_pair      <= s0_index[0] && is_used(s0_index) && is_used(s0_index - 11'd1);
    s1_addr      <= used_of(s0_index);
    s1_neighbour <= used_of(s0_index - 11'd1);
    s1_seq       <= s0_tag.seq;
    s1_i         <= s0_i;
    s1_q         <= s0_q;
  end

  logic               s2_valid, s2_first, s2_last, s2_used, s2_pair;
  logic [10:0]        s2_addr;
  logic [7:0]         s2_seq;
  logic [1:0]         s2_sign;
  logic signed [35:0] s2_ai, s2_aq;

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid;

  always_ff @(posedge clk) begin
    s2_first     <= s1_first;
    s2_last      <= s1_last;
    s2_used      <= s1_used;
    s2_pair      <= s1_pair;
    s2_addr      <= s1_addr;
    s2_seq       <= s1_seq;
    s2_sign      <= prbs_sign;
    s2_ai        <= s1_i * INV_SQRT2;
    s2_aq        <= s1_q * INV_SQRT2;
  end

  // CONJUGATE TRAINING PRODUCT
  function automatic logic signed [17:0] round_sat(input logic signed [37:0] x);
    logic signed [37:0] r;
    r = (x + 38'sd65536) >>> 17;
    if (r > 38'sd131071)
      return 18'sd131071;
    if (r < -38'sd131072)
      return -18'sd131072;
    return r[17:0];
  endfunction

  // z = y conj(p): re = pr yr + pi yi, im = pr yi - pi yr
  logic               s3_valid, s3_first, s3_last, s3_used, s3_pair;
  logic [10:0]        s3_addr;
  logic [7:0]         s3_seq;
  logic signed [37:0] s3_prod_i, s3_prod_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) s3_valid <= 1'b0;
    else     s3_valid <= s2_valid;

  always_ff @(posedge clk) begin
    s3_first     <= s2_first;
    s3_last      <= s2_last;
    s3_used      <= s2_used;
    s3_pair      <= s2_pair;
    s3_addr      <= s2_addr;
    s3_seq       <= s2_seq;
    s3_prod_i    <= (s2_sign[1] ? -38'(s2_ai) : 38'(s2_ai)) + (s2_sign[0] ? -38'(s2_aq) : 38'(s2_aq));
    s3_prod_q    <= (s2_sign[1] ? -38'(s2_aq) : 38'(s2_aq)) - (s2_sign[0] ? -38'(s2_ai) : 38'(s2_ai));
  end

  logic               s4_valid, s4_first, s4_last, s4_used, s4_pair;
  logic [10:0]        s4_addr;
  logic [7:0]         s4_seq;
  logic signed [17:0] s4_zi, s4_zq;

  always_ff @(posedge clk or posedge rst)
    if (rst) s4_valid <= 1'b0;
    else     s4_valid <= s3_valid;

  always_ff @(posedge clk) begin
    s4_first <= s3_first;
    s4_last  <= s3_last;
    s4_used  <= s3_used;
    s4_pair  <= s3_pair;
    s4_addr  <= s3_addr;
    s4_seq   <= s3_seq;
    s4_zi    <= round_sat(s3_prod_i);
    s4_zq    <= round_sat(s3_prod_q);
  end

  // LS BUFFER
  // Three banks of 512 words, each read into its own register before the bank
  // select, to keep the block RAM output delay out of the select logic. A read
  // returns three cycles after its address. The neighbour of an odd bin is an
  // even bin, which the bit-reversed order delivers in the first half.
  logic [10:0] read_addr;
  logic [35:0] bank_q [3];
  logic [1:0]  bank_sel, bank_sel_q;

  assign read_addr = rd_smooth ? rd_addr : s1_neighbour;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic [35:0] ls_ram [512];
    logic [35:0] bank_data;

    always_ff @(posedge clk)
      if (s4_valid && s4_used && s4_addr[10:9] == 2'(b))
        ls_ram[s4_addr[8:0]] <= {s4_zi, s4_zq};

    always_ff @(posedge clk) begin
      bank_data <= ls_ram[read_addr[8:0]];
      bank_q[b] <= bank_data;
    end
  end

  logic signed [1:0] nb_qi, nb_qq;           // quantized neighbour for the metric

  always_ff @(posedge clk) begin
    bank_sel   <= read_addr[10:9];
    bank_sel_q <= bank_sel;
    rd_data    <= bank_q[bank_sel_q];
    nb_qi      <= quant($signed(rd_data[35:18]));
    nb_qq      <= quant($signed(rd_data[17:0]));
  end

  // NEIGHBOUR METRIC
  logic               s5_valid, s5_first, s5_last, s5_used, s5_pair;
  logic [7:0]         s5_seq;
  logic signed [17:0] s5_zi, s5_zq;
  logic signed [1:0]  s5_qi, s5_qq;
  logic signed [1:0]  ar, ai, br, bi;
  logic signed [2:0]  term_r, term_i;
  logic               s6_valid, s6_first, s6_last;
  logic [7:0]         s6_seq;
  logic signed [2:0]  s6_term_r, s6_term_i;
  logic signed [11:0] acc_r, acc_i;
  logic [16:0]        peak;
  logic               s7_last;
  logic [7:0]         s7_seq;

  always_ff @(posedge clk or posedge rst)
    if (rst) s5_valid <= 1'b0;
    else     s5_valid <= s4_valid;

  always_ff @(posedge clk) begin
    s5_first <= s4_first;
    s5_last  <= s4_last;
    s5_used  <= s4_used;
    s5_pair  <= s4_pair;
    s5_seq   <= s4_seq;
    s5_zi    <= s4_zi;
    s5_zq    <= s4_zq;
    s5_qi    <= quant(s4_zi);
    s5_qq    <= quant(s4_zq);
  end

  // products of -1, 0 and +1 as sign logic, to keep them out of the multipliers
  function automatic logic signed [1:0] tri_mul(input logic signed [1:0] a, input logic signed [1:0] b);
    if (a == 2'sd0 || b == 2'sd0)
      return 2'sd0;
    return (a[1] ^ b[1]) ? -2'sd1 : 2'sd1;
  endfunction

  always_comb begin
    ar = s5_qi;
    ai = s5_qq;
    br = nb_qi;
    bi = nb_qq;
    term_r = s5_pair ? 3'(tri_mul(ar, br)) + 3'(tri_mul(ai, bi)) : 3'sd0;
    term_i = s5_pair ? 3'(tri_mul(ai, br)) - 3'(tri_mul(ar, bi)) : 3'sd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) s6_valid <= 1'b0;
    else     s6_valid <= s5_valid;

  always_ff @(posedge clk) begin
    s6_first  <= s5_first;
    s6_last   <= s5_last;
    s6_seq    <= s5_seq;
    s6_term_r <= term_r;
    s6_term_i <= term_i;
  end

  function automatic logic [16:0] magnitude(input logic signed [17:0] x);
    return x[17] ? ~x[16:0] : x[16:0];
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      acc_r   <= '0;
      acc_i   <= '0;
      peak    <= '0;
      s7_last <= 1'b0;
    end else begin
      s7_last <= s6_valid && s6_last;
      if (s6_valid) begin
        acc_r <= (s6_first ? 12'sd0 : acc_r) + 12'(s6_term_r);
        acc_i <= (s6_first ? 12'sd0 : acc_i) + 12'(s6_term_i);
      end
      if (s5_valid) begin
        if (s5_used)
          peak <= (s5_first ? 17'd0 : peak) | magnitude(s5_zi) | magnitude(s5_zq);
        else if (s5_first)
          peak <= '0;
      end
    end
  end

  always_ff @(posedge clk)
    s7_seq <= s6_seq;

  // DECISION
  logic [11:0] abs_r, abs_i;
  logic [4:0]  top;

  assign abs_r = acc_r[11] ? 12'(-acc_r) : 12'(acc_r);
  assign abs_i = acc_i[11] ? 12'(-acc_i) : 12'(acc_i);

  always_comb begin
    top = 5'd0;
    for (int b = 0; b < 17; b++)
      if (peak[b])
        top = 5'(b);
  end

  logic        s8_last;
  logic [7:0]  s8_seq;
  logic [11:0] s8_abs_r, s8_abs_i;
  logic [2:0]  s8_shift;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s8_last <= 1'b0;
      done    <= 1'b0;
    end else begin
      s8_last <= s7_last;
      done    <= s8_last;
    end
  end

  always_ff @(posedge clk) begin
    s8_seq        <= s7_seq;
    s8_abs_r      <= abs_r;
    s8_abs_i      <= abs_i;
    s8_shift      <= (top <= 5'd11) ? 3'd0 : (top >= 5'd15) ? 3'd4 : 3'(top - 5'd11);
    done_seq      <= s8_seq;
    done_training <= (13'(s8_abs_r) + 13'(s8_abs_i)) >= 13'(THRESHOLD);
    done_shift    <= s8_shift;
  end

endmodule
