// Flip-flop variants and wide functions for the LUT4, PFUMX, L6MUX21 and TRELLIS_FF models.
module cell_logic (
  input  logic         clk,
  input  logic         clk_b,
  input  logic [127:0] stim,
  input  logic [127:0] stim_b,
  output logic [127:0] result
);

  // The reset is registered on the falling edge. Taken straight from
  // logic it would glitch in a zero-delay netlist and set the flip-flops.
  logic reset, reset_n;

  always_ff @(negedge clk)
    reset <= stim[0] & stim[1] & stim[2];

  assign reset_n = !reset;

  // FLIP-FLOP VARIANTS
  logic [7:0] async_set, sync_reset, falling, preset, low_reset, low_enable;
  logic [7:0] counted = 8'h96;

  always_ff @(posedge clk or posedge reset)
    if (reset)        async_set <= 8'hA5;
    else if (stim[3]) async_set <= stim[15:8];

  always_ff @(posedge clk)
    if (reset)        sync_reset <= 8'h3C;
    else if (stim[4]) sync_reset <= stim[23:16] ^ async_set;

  always_ff @(negedge clk)
    falling <= stim[31:24] & counted;

  always_ff @(posedge clk)
    counted <= {counted[6:0], counted[7] ^ counted[5] ^ stim[5]};

  always_ff @(posedge clk)
    preset <= stim[6] ? stim[39:32] : preset;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) low_reset <= 8'h0F;
    else          low_reset <= low_reset ^ stim[47:40];

  always_ff @(posedge clk)
    if (!stim[7]) low_enable <= stim[55:48];

  // WIDE FUNCTIONS
  logic [63:0] table_bits;
  logic        pick6, pick7, pick8, parity, majority;

  assign table_bits = stim[127:64];
  assign pick6      = table_bits[stim[61:56]];
  assign pick7      = stim[62] ? table_bits[stim[61:56]] : table_bits[~stim[61:56]];
  assign pick8      = stim[63] ? pick7 : (stim[9] ? table_bits[stim[21:16]] : table_bits[stim[29:24]]);
  assign parity     = ^stim[127:96];
  assign majority   = (stim[64] & stim[65]) | (stim[66] & (stim[64] ^ stim[65])) | (stim[67] & stim[68] & !stim[69]);

  logic [7:0] registered_wide;

  always_ff @(posedge clk)
    registered_wide <= {pick6, pick7, pick8, parity, majority, pick6 ^ pick8, registered_wide[7:6]};

  assign result = 128'({registered_wide, async_set, sync_reset, falling, counted, preset, low_reset,
                   low_enable, 3'b0, pick6, pick7, pick8, parity, majority});

endmodule
