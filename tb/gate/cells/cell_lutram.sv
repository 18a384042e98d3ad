// Distributed RAMs with asynchronous reads for the TRELLIS_DPR16X4 model.
module cell_lutram (
  input  logic         clk,
  input  logic         clk_b,
  input  logic [127:0] stim,
  input  logic [127:0] stim_b,
  output logic [127:0] result
);

  logic [7:0]  narrow [16];
  logic [11:0] deep [64];
  logic [5:0]  falling [32];

  always_ff @(posedge clk)
    if (stim[0]) narrow[stim[7:4]] <= stim[15:8];

  always_ff @(posedge clk)
    if (stim[1] & stim[2]) deep[stim[21:16]] <= stim[33:22];

  always_ff @(negedge clk)
    if (stim[3]) falling[stim[38:34]] <= stim[44:39];

  logic [11:0] deep_q;

  always_ff @(posedge clk)
    deep_q <= deep[stim[55:50]];

  assign result = 128'({narrow[stim[63:60]], deep[stim[75:70]], deep_q, falling[stim[84:80]]});

endmodule
