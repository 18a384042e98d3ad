// Behavioural model of the ECP5 16x4 distributed RAM: clocked write, asynchronous read.
module TRELLIS_DPR16X4 #(
  parameter [63:0] INITVAL = 64'h0,
  parameter        WCKMUX  = "WCK",
  parameter        WREMUX  = "WRE"
) (
  input  [3:0] DI,
  input  [3:0] WAD,
  input        WRE,
  input        WCK,
  input  [3:0] RAD,
  output [3:0] DO
);

  initial
    if (!(WCKMUX == "WCK" || WCKMUX == "INV") || !(WREMUX == "WRE" || WREMUX == "INV" || WREMUX == "1" || WREMUX == "0")) begin
      $display("ERROR: TRELLIS_DPR16X4 %m: unsupported WCKMUX=%0s WREMUX=%0s", WCKMUX, WREMUX);
      $finish(1);
    end

  reg [3:0] memory [0:15];
  integer i;

  // word i from INITVAL[4i+3:4i], where synthesis leaves unknown bits for an uninitialized RAM
  // The four-state run keeps INITVAL, which configuration loads into the
  // cell. GATE_X_RAM makes every word unknown, to show what relies on it.
  initial
    for (i = 0; i < 16; i = i + 1)
`ifdef GATE_X_RAM
      memory[i] = 4'bxxxx;
`else
      memory[i] = INITVAL[4 * i +: 4];
`endif

  wire clock = WCKMUX == "INV" ? ~WCK : WCK;
  wire write = WREMUX == "WRE" ? WRE : WREMUX == "INV" ? ~WRE : WREMUX == "1";

  // An unknown enable or address spoils every word it might have written.
  always @(posedge clock)
    if (write === 1'b1 && ^WAD !== 1'bx)
      memory[WAD] <= DI;
    else if (write !== 1'b0)
      for (i = 0; i < 16; i = i + 1)
        if (^WAD === 1'bx || WAD == i)
          memory[i] <= memory[i] === DI ? DI : 4'bxxxx;

  assign DO = ^RAD === 1'bx ? 4'bxxxx : memory[RAD];

endmodule
