// Two multipliers of one DSP block on clk_a and clk_b, and a reset_sync on clk_c.
module mixed (
  input            clk_a,
  input            clk_b,
  input            clk_c,
  input            rst_n,
  output reg [3:0] sum_a,
  output reg [3:0] sum_b,
  output reg       alive
);

  wire [3:0] p_a, p_b;
  wire       rst_c;

  // One DSP block shares its clock inputs, so nextpnr moves product_b off
  // CLK0 and times it on clk_a.
  product #(.SITE("X4/Y13/MULT18_0")) product_a (.clk(clk_a), .p(p_a));
  product #(.SITE("X5/Y13/MULT18_1")) product_b (.clk(clk_b), .p(p_b));

  always @(posedge clk_a) sum_a <= p_a ^ {p_a[0], p_a[3:1]};
  always @(posedge clk_b) sum_b <= p_b ^ {p_b[0], p_b[3:1]};

  reset_sync sync_reset_c (.clk(clk_c), .rst_in(!rst_n), .rst_out(rst_c));

  always @(posedge clk_c or posedge rst_c)
    if (rst_c) alive <= 1'b0;
    else alive <= !alive;

endmodule
