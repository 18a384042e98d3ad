// Complex multiplier with registered operands, products and sums, three cycles from operands to result.
module trk_cmul (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  output logic signed [36:0] p_re,
  output logic signed [36:0] p_im
);

  logic signed [35:0] rr, ii, ri, ir;

  trk_mult mult_rr (.clk, .a(a_re), .b(b_re), .p(rr));
  trk_mult mult_ii (.clk, .a(a_im), .b(b_im), .p(ii));
  trk_mult mult_ri (.clk, .a(a_re), .b(b_im), .p(ri));
  trk_mult mult_ir (.clk, .a(a_im), .b(b_re), .p(ir));

  always_ff @(posedge clk) begin
    p_re <= 37'(rr) - 37'(ii);
    p_im <= 37'(ri) + 37'(ir);
  end

endmodule
