// Complex multiplier with registered operands, products and sums, three cycles from operands to result.
module trk_cmul #(
  parameter bit NARROW = 1'b0               // a_re + a_im, b_re + b_im and b_im - b_re fit 18 bits
) (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  output logic signed [36:0] p_re,
  output logic signed [36:0] p_im
);

  if (NARROW) begin : g_three
    // Three products, with the sums of parts formed ahead of the operand
    // registers. A sum that leaves 18 bits wraps, so only units whose
    // operands keep them in range may set NARROW.
    logic signed [35:0] k_sum, k_re, k_im;

    trk_mult mult_sum (.clk, .a(b_re), .b(a_re + a_im), .p(k_sum));
    trk_mult mult_re  (.clk, .a(a_re), .b(b_im - b_re), .p(k_re));
    trk_mult mult_im  (.clk, .a(a_im), .b(b_re + b_im), .p(k_im));

    always_ff @(posedge clk) begin
      p_re <= 37'(k_sum) - 37'(k_im);
      p_im <= 37'(k_sum) + 37'(k_re);
    end
  end else begin : g_four
    logic signed [35:0] rr, ii, ri, ir;

    trk_mult mult_rr (.clk, .a(a_re), .b(b_re), .p(rr));
    trk_mult mult_ii (.clk, .a(a_im), .b(b_im), .p(ii));
    trk_mult mult_ri (.clk, .a(a_re), .b(b_im), .p(ri));
    trk_mult mult_ir (.clk, .a(a_im), .b(b_re), .p(ir));

    always_ff @(posedge clk) begin
      p_re <= 37'(rr) - 37'(ii);
      p_im <= 37'(ri) + 37'(ir);
    end
  end

endmodule
