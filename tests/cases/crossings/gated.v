// Two bits of a clk_a count combined by a gate ahead of the cdc_sync into clk_b.
module gated (
  input  clk_a,
  input  clk_b,
  output q
);

  reg [3:0] count = 4'd0;
  reg       out;
  wire      both_b;

  always @(posedge clk_a) count <= count + 4'd1;

  cdc_sync sync_both (.clk(clk_b), .rst(1'b0), .d(count[3] & count[2]), .q(both_b));

  always @(posedge clk_b) out <= both_b;

  assign q = out;

endmodule
