// Square of a Gray count, in a MULT18X18D with its operand and product registers in use.
module product #(
  parameter SITE = ""
) (
  input        clk,
  output [3:0] p
);

  reg  [7:0]  count = 8'd0;
  wire [7:0]  gray = count ^ (count >> 1);
  wire [35:0] full;

  always @(posedge clk) count <= count + 8'd1;

  (* BEL = SITE *) MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"),
    .GSR("DISABLED"), .RESETMODE("SYNC")
  ) mult (
    .A0(gray[0]), .A1(gray[1]), .A2(gray[2]), .A3(gray[3]), .A4(gray[4]), .A5(gray[5]), .A6(gray[6]),
    .A7(gray[7]), .A8(1'b0), .A9(1'b0), .A10(1'b0), .A11(1'b0), .A12(1'b0), .A13(1'b0), .A14(1'b0),
    .A15(1'b0), .A16(1'b0), .A17(1'b0),
    .B0(gray[0]), .B1(gray[1]), .B2(gray[2]), .B3(gray[3]), .B4(gray[4]), .B5(gray[5]), .B6(gray[6]),
    .B7(gray[7]), .B8(1'b0), .B9(1'b0), .B10(1'b0), .B11(1'b0), .B12(1'b0), .B13(1'b0), .B14(1'b0),
    .B15(1'b0), .B16(1'b0), .B17(1'b0),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b1), .CE1(1'b1), .CE2(1'b1), .CE3(1'b1),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
    .P12(full[12]), .P13(full[13]), .P14(full[14]), .P15(full[15])
  );

  assign p = full[15:12];

endmodule
