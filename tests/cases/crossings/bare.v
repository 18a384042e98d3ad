// A count in clk_a sampled by a plain flip-flop in clk_b.
module bare (
  input  clk_a,
  input  clk_b,
  output q
);

  reg [3:0] count = 4'd0;
  reg       taken;

  always @(posedge clk_a) count <= count + 4'd1;

  always @(posedge clk_b) taken <= count[3];

  assign q = taken;

endmodule
