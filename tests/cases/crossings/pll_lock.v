// The lock of a PLL into a cdc_sync on the PLL's reference clock.
module pll_lock (
  input        clk_in,
  input        rst_n,
  output       locked,
  output [3:0] count
);

  wire clk_out, lock, rst_in;
  reg  [3:0] counter;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(12), .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(clk_in), .CLKFB(clk_out), .CLKOP(clk_out), .LOCK(lock), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));

  reset_sync sync_reset (.clk(clk_in), .rst_in(!rst_n), .rst_out(rst_in));
  cdc_sync sync_lock (.clk(clk_in), .rst(rst_in), .d(lock), .q(locked));

  always @(posedge clk_out) counter <= counter + 1'b1;
  assign count = counter;

endmodule
