// Adders, subtractors, comparators and counters for the CCU2C model.
module cell_carry (
  input  logic         clk,
  input  logic         clk_b,
  input  logic [127:0] stim,
  input  logic [127:0] stim_b,
  output logic [127:0] result
);

  logic [23:0]        a, b;
  logic signed [15:0] x, y;

  assign a = stim[23:0];
  assign b = stim[47:24];
  assign x = stim[63:48];
  assign y = stim[79:64];

  // COMBINATIONAL
  logic [24:0] sum;
  logic [23:0] difference;
  logic        less, less_signed, equal, greater_equal;

  assign sum           = a + b;
  assign difference    = a - b;
  assign less          = a < b;
  assign less_signed   = x < y;
  assign equal         = a[11:0] == b[11:0];
  assign greater_equal = x >= 16'sd1000;

  // REGISTERED
  logic [15:0] counter, down;
  logic [19:0] accumulator;

  always_ff @(posedge clk)
    if (stim[80] & stim[81] & stim[82]) counter <= '0;
    else if (stim[83])                  counter <= counter + 16'd1;

  always_ff @(posedge clk)
    if (stim[84] & stim[85] & stim[86]) down <= 16'd300;
    else if (down != 0)                 down <= down - 16'd3;

  always_ff @(posedge clk)
    if (stim[87] & stim[88] & stim[89] & stim[90]) accumulator <= '0;
    else                                           accumulator <= accumulator + 20'(signed'(x)) - stim[99:92];

  assign result = 128'({counter[7:0], down, accumulator, counter, less, less_signed, equal, greater_equal,
                   sum, difference});

endmodule
