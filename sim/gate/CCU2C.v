// Behavioural model of the ECP5 two-bit carry cell.
module CCU2C #(
  parameter [15:0] INIT0    = 16'h0000,
  parameter [15:0] INIT1    = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0,
  output S1,
  output COUT
);

  // Each half is a LUT4 giving the propagate term and, from the low four
  // bits of its INIT, a LUT2 of A and B giving the generate term. Only the
  // INJECT1 setting that synthesis writes is modelled.
`ifndef YOSYS
  initial
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO") begin
      $display("ERROR: CCU2C %m: INJECT1_0=%0s INJECT1_1=%0s is not modelled", INJECT1_0, INJECT1_1);
      $finish(1);
    end
`endif

  wire propagate0, propagate1, generate0, generate1, carry0;

  LUT4 #(.INIT(INIT0))                 lut0  (.A(A0), .B(B0), .C(C0),   .D(D0),   .Z(propagate0));
  LUT4 #(.INIT({12'h000, INIT0[3:0]})) gen0  (.A(A0), .B(B0), .C(1'b0), .D(1'b0), .Z(generate0));
  LUT4 #(.INIT(INIT1))                 lut1  (.A(A1), .B(B1), .C(C1),   .D(D1),   .Z(propagate1));
  LUT4 #(.INIT({12'h000, INIT1[3:0]})) gen1  (.A(A1), .B(B1), .C(1'b0), .D(1'b0), .Z(generate1));

  assign S0     = propagate0 ^ CIN;
  assign carry0 = propagate0 ? CIN : generate0;
  assign S1     = propagate1 ^ carry0;
  assign COUT   = propagate1 ? carry0 : generate1;

endmodule
