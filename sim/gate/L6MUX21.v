// Behavioural model of the ECP5 multiplexer that joins two slice outputs.
module L6MUX21 (
  input  D0,
  input  D1,
  input  SD,
  output Z
);

  assign Z = SD ? D1 : D0;

endmodule
