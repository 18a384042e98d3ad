// Signed multiplier whose operand and product registers sit in the MULT18X18D.
module dsp_mult #(
  parameter int A_WIDTH    = 18,              // 18 at most
  parameter int B_WIDTH    = 18,              // 18 at most
  parameter int P_WIDTH    = 36,              // low bits of the full product
  parameter bit REGISTER_A = 1'b1,
  parameter bit REGISTER_B = 1'b1,
  parameter bit REGISTER_P = 1'b1
) (
  input  logic                      clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      enable,   // operand registers only, unused without them
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [P_WIDTH-1:0] p
);

`ifdef SYNTHESIS
  // PRIMITIVE
  // The product register loads on every edge from CE1, which is tied high,
  // because no site holds its product.
  logic signed [17:0] a_wide, b_wide;
  logic        [35:0] product;

  assign a_wide = 18'(a);
  assign b_wide = 18'(b);

  MULT18X18D #(
    .REG_INPUTA_CLK (REGISTER_A ? "CLK0" : "NONE"),
    .REG_INPUTA_CE  ("CE0"),
    .REG_INPUTA_RST ("RST0"),
    .REG_INPUTB_CLK (REGISTER_B ? "CLK0" : "NONE"),
    .REG_INPUTB_CE  ("CE0"),
    .REG_INPUTB_RST ("RST0"),
    .REG_INPUTC_CLK ("NONE"),
    .REG_PIPELINE_CLK ("NONE"),
    .REG_OUTPUT_CLK (REGISTER_P ? "CLK0" : "NONE"),
    .REG_OUTPUT_CE  ("CE1"),
    .REG_OUTPUT_RST ("RST0"),
    .GSR            ("DISABLED"),
    .RESETMODE      ("SYNC")
  ) u_mult (
    .A0 (a_wide[0]),  .A1 (a_wide[1]),  .A2 (a_wide[2]),  .A3 (a_wide[3]),  .A4 (a_wide[4]),  .A5 (a_wide[5]),
    .A6 (a_wide[6]),  .A7 (a_wide[7]),  .A8 (a_wide[8]),  .A9 (a_wide[9]),  .A10(a_wide[10]), .A11(a_wide[11]),
    .A12(a_wide[12]), .A13(a_wide[13]), .A14(a_wide[14]), .A15(a_wide[15]), .A16(a_wide[16]), .A17(a_wide[17]),
    .B0 (b_wide[0]),  .B1 (b_wide[1]),  .B2 (b_wide[2]),  .B3 (b_wide[3]),  .B4 (b_wide[4]),  .B5 (b_wide[5]),
    .B6 (b_wide[6]),  .B7 (b_wide[7]),  .B8 (b_wide[8]),  .B9 (b_wide[9]),  .B10(b_wide[10]), .B11(b_wide[11]),
    .B12(b_wide[12]), .B13(b_wide[13]), .B14(b_wide[14]), .B15(b_wide[15]), .B16(b_wide[16]), .B17(b_wide[17]),
    .C0 (1'b0), .C1 (1'b0), .C2 (1'b0), .C3 (1'b0), .C4 (1'b0), .C5 (1'b0), .C6 (1'b0), .C7 (1'b0), .C8 (1'b0),
    .C9 (1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(), .CLK2(), .CLK3(),
    .CE0(enable), .CE1(1'b1), .CE2(), .CE3(),
    .RST0(1'b0), .RST1(), .RST2(), .RST3(),
    .SRIA0(), .SRIA1(), .SRIA2(), .SRIA3(), .SRIA4(), .SRIA5(),
    .SRIA6(), .SRIA7(), .SRIA8(), .SRIA9(), .SRIA10(), .SRIA11(),
    .SRIA12(), .SRIA13(), .SRIA14(), .SRIA15(), .SRIA16(), .SRIA17(),
    .SRIB0(), .SRIB1(), .SRIB2(), .SRIB3(), .SRIB4(), .SRIB5(),
    .SRIB6(), .SRIB7(), .SRIB8(), .SRIB9(), .SRIB10(), .SRIB11(),
    .SRIB12(), .SRIB13(), .SRIB14(), .SRIB15(), .SRIB16(), .SRIB17(),
    .P0 (product[0]),  .P1 (product[1]),  .P2 (product[2]),  .P3 (product[3]),  .P4 (product[4]),  .P5 (product[5]),
    .P6 (product[6]),  .P7 (product[7]),  .P8 (product[8]),  .P9 (product[9]),  .P10(product[10]), .P11(product[11]),
    .P12(product[12]), .P13(product[13]), .P14(product[14]), .P15(product[15]), .P16(product[16]), .P17(product[17]),
    .P18(product[18]), .P19(product[19]), .P20(product[20]), .P21(product[21]), .P22(product[22]), .P23(product[23]),
    .P24(product[24]), .P25(product[25]), .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]),
    .P30(product[30]), .P31(product[31]), .P32(product[32]), .P33(product[33]), .P34(product[34]), .P35(product[35]),
    .SROA0(), .SROA1(), .SROA2(), .SROA3(), .SROA4(), .SROA5(), .SROA6(), .SROA7(), .SROA8(),
    .SROA9(), .SROA10(), .SROA11(), .SROA12(), .SROA13(), .SROA14(), .SROA15(), .SROA16(), .SROA17(),
    .SROB0(), .SROB1(), .SROB2(), .SROB3(), .SROB4(), .SROB5(), .SROB6(), .SROB7(), .SROB8(),
    .SROB9(), .SROB10(), .SROB11(), .SROB12(), .SROB13(), .SROB14(), .SROB15(), .SROB16(), .SROB17(),
    .ROA0(), .ROA1(), .ROA2(), .ROA3(), .ROA4(), .ROA5(), .ROA6(), .ROA7(), .ROA8(),
    .ROA9(), .ROA10(), .ROA11(), .ROA12(), .ROA13(), .ROA14(), .ROA15(), .ROA16(), .ROA17(),
    .ROB0(), .ROB1(), .ROB2(), .ROB3(), .ROB4(), .ROB5(), .ROB6(), .ROB7(), .ROB8(),
    .ROB9(), .ROB10(), .ROB11(), .ROB12(), .ROB13(), .ROB14(), .ROB15(), .ROB16(), .ROB17(),
    .ROC0(), .ROC1(), .ROC2(), .ROC3(), .ROC4(), .ROC5(), .ROC6(), .ROC7(), .ROC8(),
    .ROC9(), .ROC10(), .ROC11(), .ROC12(), .ROC13(), .ROC14(), .ROC15(), .ROC16(), .ROC17(),
    .SIGNEDP()
  );

  assign p = product[P_WIDTH-1:0];
`else
  // BEHAVIOURAL MODEL
  logic signed [A_WIDTH-1:0] a_used;
  logic signed [B_WIDTH-1:0] b_used;
  logic signed [P_WIDTH-1:0] product;

  if (REGISTER_A) begin : g_register_a
    always_ff @(posedge clk)
      if (enable) a_used <= a;
  end else begin : g_open_a
    assign a_used = a;
  end

  if (REGISTER_B) begin : g_register_b
    always_ff @(posedge clk)
      if (enable) b_used <= b;
  end else begin : g_open_b
    assign b_used = b;
  end

  assign product = P_WIDTH'(a_used) * P_WIDTH'(b_used);

  if (REGISTER_P) begin : g_register_p
    always_ff @(posedge clk)
      p <= product;
  end else begin : g_open_p
    assign p = product;
  end
`endif

endmodule

`ifdef SYNTHESIS
// Black box of the device cell. read_slang needs its ports and parameters to
// elaborate the instance above, and synth_ecp5 replaces it with its own.
(* blackbox *)
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter GSR              = "ENABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
  input  B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
  input  C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
  input  SRIA0, SRIA1, SRIA2, SRIA3, SRIA4, SRIA5, SRIA6, SRIA7, SRIA8, SRIA9, SRIA10, SRIA11, SRIA12, SRIA13, SRIA14, SRIA15, SRIA16, SRIA17,
  input  SRIB0, SRIB1, SRIB2, SRIB3, SRIB4, SRIB5, SRIB6, SRIB7, SRIB8, SRIB9, SRIB10, SRIB11, SRIB12, SRIB13, SRIB14, SRIB15, SRIB16, SRIB17,
  output SROA0, SROA1, SROA2, SROA3, SROA4, SROA5, SROA6, SROA7, SROA8, SROA9, SROA10, SROA11, SROA12, SROA13, SROA14, SROA15, SROA16, SROA17,
  output SROB0, SROB1, SROB2, SROB3, SROB4, SROB5, SROB6, SROB7, SROB8, SROB9, SROB10, SROB11, SROB12, SROB13, SROB14, SROB15, SROB16, SROB17,
  output ROA0, ROA1, ROA2, ROA3, ROA4, ROA5, ROA6, ROA7, ROA8, ROA9, ROA10, ROA11, ROA12, ROA13, ROA14, ROA15, ROA16, ROA17,
  output ROB0, ROB1, ROB2, ROB3, ROB4, ROB5, ROB6, ROB7, ROB8, ROB9, ROB10, ROB11, ROB12, ROB13, ROB14, ROB15, ROB16, ROB17,
  output ROC0, ROC1, ROC2, ROC3, ROC4, ROC5, ROC6, ROC7, ROC8, ROC9, ROC10, ROC11, ROC12, ROC13, ROC14, ROC15, ROC16, ROC17,
  output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17, P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35,
  output SIGNEDP
);
endmodule
`endif
