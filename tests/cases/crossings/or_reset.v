// A reset synchronizer on clk_b set by the OR of a flip-flop of each clock.
module or_reset (
  input        clk_a,
  input        clk_b,
  input        stop_a,
  input        stop_b,
  output [3:0] count
);

  reg       hold_a, hold_b;
  reg [3:0] counter;
  wire      stop_a_sync, stop_b_sync, rst_b;

  cdc_sync sync_stop_a (.clk(clk_a), .rst(1'b0), .d(stop_a), .q(stop_a_sync));
  cdc_sync sync_stop_b (.clk(clk_b), .rst(1'b0), .d(stop_b), .q(stop_b_sync));

  always @(posedge clk_a) hold_a <= stop_a_sync;
  always @(posedge clk_b) hold_b <= stop_b_sync;

  reset_sync sync_b (.clk(clk_b), .rst_in(hold_a || hold_b), .rst_out(rst_b));

  always @(posedge clk_b or posedge rst_b)
    if (rst_b) counter <= 4'd0;
    else       counter <= counter + 1'b1;

  assign count = counter;

endmodule
