// Signed 18x18 multiplier with registered operands and product, two cycles.
module trk_mult (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

  logic signed [17:0] a_q, b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    p   <= a_q * b_q;
  end

endmodule
