// Signed 18x18 multiplier with registered operands and product, two cycles.
// The three registers are those of the MULT18X18D (dsp_mult), which holds
// 72 flip-flops per multiplier out of the fabric.
module trk_mult (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

  dsp_mult #(.A_WIDTH(18), .B_WIDTH(18), .P_WIDTH(36)) mult (.clk, .enable(1'b1), .a, .b, .p);

endmodule
