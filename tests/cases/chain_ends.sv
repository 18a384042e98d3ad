// Adders, subtractors and compares of odd and even widths for the carry-chain rewrite.
module chain_ends (
  input  logic       clk,
  input  logic [8:0] a,
  input  logic [8:0] b,
  input  logic [5:0] e,
  output logic [8:0] sum,
  output logic [8:0] difference,
  output logic       less,
  output logic       at_least,
  output logic [9:0] offset,
  output logic [6:0] decrement,
  output logic [7:0] high,
  output logic [7:0] count
);

  logic [17:0] wide;

  assign sum        = a + b;
  assign difference = a - b;
  assign less       = a < b;
  assign at_least   = $signed(e) >= 6'sd3;
  assign offset     = {1'b0, a} + 10'd77;
  assign decrement  = {1'b0, e} - 7'd1;
  assign wide       = {9'd0, a} + {b, 9'd0};
  assign high       = wide[16:9];

  always_ff @(posedge clk)
    count <= count + {7'd0, less};

endmodule
