// Behavioural model of the ECP5 4:1 DDR input register.
// Bits are taken on both edges of ECLK and handed over as a word on the rising
// edge of SCLK, Q0 the earliest in time. ALIGNWD is not modelled.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  reg rise_bit, fall_bit;
  reg [3:0] shift;                          // shift[3] earliest

  always @(posedge ECLK) rise_bit <= D;
  always @(negedge ECLK) fall_bit <= D;

  // each rising edge completes the pair taken on the previous edges
  always @(posedge ECLK) shift <= {shift[1:0], rise_bit, fall_bit};

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0;
    else     {Q0, Q1, Q2, Q3} <= shift;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
