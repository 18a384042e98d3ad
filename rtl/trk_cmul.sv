// Complex multiplier with registered operands, products and sums, three cycles from operands to result.
module trk_cmul #(
  parameter bit WIDE = 1'b0,                // a_re + a_im takes 19 bits
  parameter bit CONJ = 1'b0                 // a times the conjugate of b
) (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  output logic signed [36:0] p_re,
  output logic signed [36:0] p_im
);

  // Three products, with the sums of parts formed ahead of the operand
  // registers. The sums of b parts wrap at 18 bits, so every user must
  // keep |b_re| + |b_im| below 2^17. The sum of a parts wraps too unless
  // WIDE is set.
  localparam int SUM_BITS = WIDE ? 19 : 18;

  logic signed [SUM_BITS-1:0] a_sum;
  logic signed [17:0]         b_for_re, b_for_im;
  logic signed [36:0]         k_sum;
  logic signed [35:0]         k_re, k_im;

  assign a_sum = SUM_BITS'(a_re) + SUM_BITS'(a_im);

  if (WIDE) begin : g_wide
    // With a_sum = 2 h + l the product is 2 b_re h + l b_re. The multiplier
    // takes h, and l b_re is added with the outputs, because a 19-bit
    // operand puts a carry chain behind the MULT18X18D in the same cycle.
    logic signed [35:0] k_half;
    logic signed [17:0] b_re_q, odd_term;
    logic               odd_q;

    trk_mult mult_sum (.clk, .a(18'(a_sum >>> 1)), .b(b_re), .p(k_half));

    always_ff @(posedge clk) begin
      odd_q    <= a_sum[0];
      b_re_q   <= b_re;
      odd_term <= odd_q ? b_re_q : '0;
    end

    assign k_sum = (37'(k_half) <<< 1) + 37'(odd_term);
  end else begin : g_narrow
    logic signed [35:0] k_narrow;

    trk_mult mult_sum (.clk, .a(a_sum), .b(b_re), .p(k_narrow));

    assign k_sum = 37'(k_narrow);
  end

  // With conj(b) both sums of b change sign and the real one is subtracted.
  if (CONJ) begin : g_conj
    assign b_for_re = b_re + b_im;
    assign b_for_im = b_re - b_im;
  end else begin : g_plain
    assign b_for_re = b_im - b_re;
    assign b_for_im = b_re + b_im;
  end

  trk_mult mult_re (.clk, .a(a_re), .b(b_for_re), .p(k_re));
  trk_mult mult_im (.clk, .a(a_im), .b(b_for_im), .p(k_im));

  always_ff @(posedge clk) begin
    p_re <= k_sum - 37'(k_im);
    p_im <= CONJ ? k_sum - 37'(k_re) : k_sum + 37'(k_re);
  end

endmodule
