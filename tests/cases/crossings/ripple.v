// A flip-flop clocked by a divider flip-flop, which is no clock source the check knows.
module ripple (
  input  clk_a,
  input  d,
  output q
);

  reg half = 1'b0;
  reg taken;

  always @(posedge clk_a) half <= !half;

  always @(posedge half) taken <= d;

  assign q = taken;

endmodule
