// Complex product on one multiplier, three partial products per operand set.
module timing_cmul #(
  parameter int AW = 12,                  // a, b
  parameter int CW = 16,                  // c, d
  parameter int ROUND = 15                // re and im carry 2^(ROUND - 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  load,     // at most once every three cycles
  input  logic signed [AW-1:0]  a,
  input  logic signed [AW-1:0]  b,
  input  logic signed [CW-1:0]  c,
  input  logic signed [CW-1:0]  d,
  output logic signed [AW+CW+1:0] re,     // a c - b d + 2^(ROUND - 1), five cycles after load
  output logic signed [AW+CW+1:0] im      // a d + b c + 2^(ROUND - 1), four cycles after load
);

  localparam int PW = AW + CW + 1;

  // PARTIAL PRODUCT OPERANDS
  // k1 = c (a + b), k2 = a (d - c), k3 = b (c + d), re = k1 - k3, im = k1 + k2
  logic signed [CW-1:0] k1_c;
  logic signed [AW:0]   k1_ab;
  logic signed [AW-1:0] k2_a, k3_b;
  logic signed [CW:0]   k2_dc, k3_cd;
  logic [3:0]           stage;

  always_ff @(posedge clk) begin
    if (load) begin
      k1_c  <= c;
      k1_ab <= {a[AW-1], a} + {b[AW-1], b};
      k2_a  <= a;
      k2_dc <= {d[CW-1], d} - {c[CW-1], c};
      k3_b  <= b;
      k3_cd <= {c[CW-1], c} + {d[CW-1], d};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage <= '0;
    else     stage <= {stage[2:0], load};
  end

  // MULTIPLIER
  // The operand registers are those of the MULT18X18D, loaded on the three
  // stages and held between them.
  logic signed [CW:0]   op_x;
  logic signed [AW:0]   op_y;
  logic signed [PW-1:0] product, first;

  always_comb begin
    if (stage[0]) begin
      op_x = {k1_c[CW-1], k1_c};
      op_y = k1_ab;
    end else if (stage[1]) begin
      op_x = k2_dc;
      op_y = {k2_a[AW-1], k2_a};
    end else begin
      op_x = k3_cd;
      op_y = {k3_b[AW-1], k3_b};
    end
  end

  dsp_mult #(.A_WIDTH(CW + 1), .B_WIDTH(AW + 1), .P_WIDTH(PW)) mult (
    .clk, .enable(|stage[2:0]), .a(op_x), .b(op_y), .p(product)
  );

  always_ff @(posedge clk)
    if (stage[2]) first <= {product[PW-1:ROUND-1] + 1'b1, product[ROUND-2:0]};

  // RECOMBINE
  // The rounding constant enters with k1, which both outputs share. Each
  // output is formed as its second product leaves the multiplier, so no
  // product is held.
  logic done;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) done <= 1'b0;
    else     done <= stage[3];
  end

  always_ff @(posedge clk) begin
    if (stage[3]) im <= (PW+1)'(first) + (PW+1)'(product);
    if (done)     re <= (PW+1)'(first) - (PW+1)'(product);
  end

endmodule
