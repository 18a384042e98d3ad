// Signed, unsigned and wide products for the MULT18X18D model.
module cell_mult (
  input  logic         clk,
  input  logic         clk_b,
  input  logic [127:0] stim,
  input  logic [127:0] stim_b,
  output logic [127:0] result
);

  logic signed [17:0] a, b;
  logic        [16:0] u, v;
  logic signed [23:0] wide_a;
  logic signed [19:0] wide_b;
  logic signed [8:0]  small_a;
  logic        [11:0] small_b;

  always_ff @(posedge clk) begin
    a       <= stim[17:0];
    b       <= stim[35:18];
    u       <= stim[52:36];
    v       <= stim[69:53];
    wide_a  <= stim[93:70];
    wide_b  <= stim[113:94];
    small_a <= stim[122:114];
    small_b <= {stim[127:123], stim[6:0]};
  end

  logic signed [35:0] signed_product;
  logic        [33:0] unsigned_product;
  logic signed [43:0] wide_product;
  logic signed [21:0] mixed_product;

  always_ff @(posedge clk) begin
    signed_product   <= a * b;
    unsigned_product <= u * v;
    wide_product     <= wide_a * wide_b;
    mixed_product    <= small_a * $signed({1'b0, small_b});
  end

  assign result = 128'({mixed_product, wide_product[43:10], unsigned_product, signed_product});

endmodule
