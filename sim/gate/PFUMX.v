// Behavioural model of the ECP5 slice multiplexer that joins two LUT4s.
module PFUMX (
  input  ALUT,
  input  BLUT,
  input  C0,
  output Z
);

  assign Z = C0 ? ALUT : BLUT;

endmodule
