// Behavioural model of the ECP5 18x18 multiplier with its optional registers.
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE  = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE  = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE  = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE  = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV      = "ENABLED",
  parameter CLK1_DIV      = "ENABLED",
  parameter CLK2_DIV      = "ENABLED",
  parameter CLK3_DIV      = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR           = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE  = "B_SHIFT",
  parameter MULT_BYPASS   = "DISABLED",
  parameter RESETMODE     = "SYNC"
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

  initial
    if (MULT_BYPASS != "DISABLED" || SOURCEB_MODE != "B_SHIFT" || CAS_MATCH_REG != "FALSE" ||
        !(RESETMODE == "SYNC" || RESETMODE == "ASYNC")) begin
      $display("ERROR: MULT18X18D %m: unsupported setting MULT_BYPASS=%0s SOURCEB_MODE=%0s CAS_MATCH_REG=%0s RESETMODE=%0s",
               MULT_BYPASS, SOURCEB_MODE, CAS_MATCH_REG, RESETMODE);
      $finish(1);
    end

  // CONTROL PINS
  // Synthesis leaves the clock, enable and reset pins of an unregistered
  // multiplier unconnected. They matter only to a register that is in use.
  wire [3:0] clock  = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enable = {CE3, CE2, CE1, CE0};
  wire [3:0] reset  = {RST3, RST2, RST1, RST0};

  // INPUT REGISTERS
  // SIGNEDA and SIGNEDB travel with their operands.
  wire [18:0] a_in = {SIGNEDA, SOURCEA ? {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0} : {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0}};
  wire [18:0] b_in = {SIGNEDB, SOURCEB ? {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0} : {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0}};
  wire [17:0] c_in = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [18:0] a_q, b_q;
  wire [17:0] c_q;

  mult18x18d_stage #(.WIDTH(19), .CLK(REG_INPUTA_CLK), .CE(REG_INPUTA_CE), .RST(REG_INPUTA_RST), .RESETMODE(RESETMODE))
    input_a (.clock, .enable, .reset, .d(a_in), .q(a_q));
  mult18x18d_stage #(.WIDTH(19), .CLK(REG_INPUTB_CLK), .CE(REG_INPUTB_CE), .RST(REG_INPUTB_RST), .RESETMODE(RESETMODE))
    input_b (.clock, .enable, .reset, .d(b_in), .q(b_q));
  mult18x18d_stage #(.WIDTH(18), .CLK(REG_INPUTC_CLK), .CE(REG_INPUTC_CE), .RST(REG_INPUTC_RST), .RESETMODE(RESETMODE))
    input_c (.clock, .enable, .reset, .d(c_in), .q(c_q));

  // PRODUCT
  wire signed [36:0] a_ext = a_q[18] ? {{19{a_q[17]}}, a_q[17:0]} : {19'b0, a_q[17:0]};
  wire signed [36:0] b_ext = b_q[18] ? {{19{b_q[17]}}, b_q[17:0]} : {19'b0, b_q[17:0]};
  wire signed [73:0] product_full = a_ext * b_ext;
  wire        [36:0] product = {a_q[18] | b_q[18], product_full[35:0]};
  wire        [36:0] pipeline_q, output_q;

  mult18x18d_stage #(.WIDTH(37), .CLK(REG_PIPELINE_CLK), .CE(REG_PIPELINE_CE), .RST(REG_PIPELINE_RST), .RESETMODE(RESETMODE))
    pipeline (.clock, .enable, .reset, .d(product), .q(pipeline_q));
  mult18x18d_stage #(.WIDTH(37), .CLK(REG_OUTPUT_CLK), .CE(REG_OUTPUT_CE), .RST(REG_OUTPUT_RST), .RESETMODE(RESETMODE))
    output_register (.clock, .enable, .reset, .d(pipeline_q), .q(output_q));

  // OUTPUTS
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = output_q[35:0];
  assign SIGNEDP = output_q[36];
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_q[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_q[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_q;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_q[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_q[17:0];

endmodule

// One optional register of the multiplier, transparent when its clock is NONE.
module mult18x18d_stage #(
  parameter integer WIDTH     = 18,
  parameter         CLK       = "NONE",
  parameter         CE        = "CE0",
  parameter         RST       = "RST0",
  parameter         RESETMODE = "SYNC"
) (
  input  [3:0]       clock,
  input  [3:0]       enable,
  input  [3:0]       reset,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  function integer select(input [31:0] name);
    select = name[7:0] - "0";
  endfunction

  initial
    if (CLK != "NONE" && !(CLK == "CLK0" || CLK == "CLK1" || CLK == "CLK2" || CLK == "CLK3")) begin
      $display("ERROR: MULT18X18D %m: unsupported register clock %0s", CLK);
      $finish(1);
    end

  wire sync_clock   = CLK == "NONE" ? 1'b0 : clock[select(CLK)];
  wire sync_enable  = enable[select(CE)];
  wire sync_reset   = reset[select(RST)];
  wire async_reset  = RESETMODE == "ASYNC" ? sync_reset : 1'b0;

`ifdef GATE_X_INIT
  reg [WIDTH-1:0] state = {WIDTH{1'bx}};
`else
  reg [WIDTH-1:0] state = {WIDTH{1'b0}};
`endif

  always @(posedge sync_clock or posedge async_reset)
    if (async_reset === 1'b1 || (RESETMODE == "SYNC" && sync_reset === 1'b1)) state <= {WIDTH{1'b0}};
    else if (sync_reset !== 1'b0)                                            state <= {WIDTH{1'bx}};
    else if (sync_enable === 1'b1)                                           state <= d;
    else if (sync_enable !== 1'b0)                                           state <= state === d ? d : {WIDTH{1'bx}};

  assign q = CLK == "NONE" ? d : state;

endmodule
