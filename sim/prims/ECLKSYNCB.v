// Behavioural model of the ECP5 edge clock synchronizer.
// STOP is sampled on the falling edge of ECLKI and gates the output low, so the
// edge clock starts and stops without a runt pulse.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stop_q = 1'b1;

  always @(negedge ECLKI) stop_q <= STOP;

  assign ECLKO = ECLKI & ~stop_q;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
