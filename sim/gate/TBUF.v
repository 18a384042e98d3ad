// Behavioural model of the generic tristate buffer that synthesis leaves at the pads.
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);

  assign Y = E ? A : 1'bz;

endmodule
