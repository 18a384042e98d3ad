// Behavioural model of the ECP5 edge clock divider, divide by 2 only.
// RST holds the output low; ALIGNWD slips the output by one input cycle.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg div = 1'b0;
  reg align_q = 1'b0;

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      div     <= 1'b0;
      align_q <= 1'b0;
    end else begin
      align_q <= ALIGNWD;
      if (!(ALIGNWD && !align_q)) div <= ~div;
    end

  assign CDIVX = div;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
