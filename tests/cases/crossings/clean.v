// A count in clk_a taken into clk_b through a cdc_sync, each domain reset through a reset_sync.
module clean (
  input  clk_a,
  input  clk_b,
  input  rst_n,
  output q
);

  wire rst_a, rst_b, toggle_b;
  reg  [3:0] count;
  reg        out;

  reset_sync sync_reset_a (.clk(clk_a), .rst_in(!rst_n), .rst_out(rst_a));
  reset_sync sync_reset_b (.clk(clk_b), .rst_in(!rst_n), .rst_out(rst_b));

  always @(posedge clk_a or posedge rst_a)
    if (rst_a) count <= 4'd0;
    else       count <= count + 4'd1;

  cdc_sync sync_toggle (.clk(clk_b), .rst(rst_b), .d(count[3]), .q(toggle_b));

  always @(posedge clk_b) out <= toggle_b;

  assign q = out;

endmodule
