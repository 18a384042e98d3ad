// Behavioural model of the ECP5 slice flip-flop.
module TRELLIS_FF #(
  parameter GSR     = "ENABLED",
  parameter CEMUX   = "1",
  parameter CLKMUX  = "CLK",
  parameter LSRMUX  = "LSR",
  parameter LSRMODE = "LSR",
  parameter SRMODE  = "LSR_OVER_CE",
  parameter REGSET  = "RESET",
  parameter REGMODE = "FF"
) (
  input      CLK,
  input      CE,
  input      LSR,
  input      DI,
  input      M,
  output reg Q
);

  localparam SET_VALUE = REGSET == "SET" ? 1'b1 : 1'b0;

  // PARAMETER CHECK
`ifndef YOSYS
  initial
    if (!(CEMUX == "CE" || CEMUX == "INV" || CEMUX == "1" || CEMUX == "0") ||
        !(CLKMUX == "CLK" || CLKMUX == "INV") || !(LSRMUX == "LSR" || LSRMUX == "INV") ||
        !(SRMODE == "LSR_OVER_CE" || SRMODE == "ASYNC") || !(REGSET == "SET" || REGSET == "RESET") ||
        LSRMODE != "LSR" || REGMODE != "FF") begin
      $display("ERROR: TRELLIS_FF %m: unsupported setting CEMUX=%0s CLKMUX=%0s LSRMUX=%0s SRMODE=%0s REGSET=%0s LSRMODE=%0s REGMODE=%0s",
               CEMUX, CLKMUX, LSRMUX, SRMODE, REGSET, LSRMODE, REGMODE);
      $finish(1);
    end
`endif

  // Configuration loads every flip-flop with its set or reset value. GSR has
  // no net in these netlists, so the GSR setting has no effect here.
`ifdef GATE_X_INIT
  initial Q = 1'bx;
`else
  initial Q = SET_VALUE;
`endif

  wire clock  = CLKMUX == "INV" ? ~CLK : CLK;
  wire enable = CEMUX == "CE" ? CE : CEMUX == "INV" ? ~CE : CEMUX == "1";
  wire reset  = LSRMUX == "INV" ? ~LSR : LSR;

  function merge(input a, input b);
    merge = a === b ? a : 1'bx;
  endfunction

  wire loaded = enable === 1'b1 ? DI : enable === 1'b0 ? Q : merge(Q, DI);

  if (SRMODE == "ASYNC") begin : g_async
    always @(posedge clock or posedge reset)
      if (reset === 1'b1)      Q <= SET_VALUE;
      else if (reset === 1'b0) Q <= loaded;
      else                     Q <= merge(SET_VALUE, merge(Q, loaded));
  end else begin : g_sync
    always @(posedge clock)
      if (reset === 1'b1)      Q <= SET_VALUE;
      else if (reset === 1'b0) Q <= loaded;
      else                     Q <= merge(SET_VALUE, loaded);
  end

endmodule
