// A multiplier alone in its DSP block on clk_a, its product synchronized to clk_b.
module lone (
  input        clk_a,
  input        clk_b,
  input        rst_n,
  output [3:0] sum
);

  wire [3:0] p;
  wire       rst_b;

  product #(.SITE("X4/Y13/MULT18_0")) product_a (.clk(clk_a), .p(p));

  reset_sync sync_reset_b (.clk(clk_b), .rst_in(!rst_n), .rst_out(rst_b));
  cdc_sync #(.WIDTH(4)) sync_product (.clk(clk_b), .rst(rst_b), .d(p), .q(sum));

endmodule
