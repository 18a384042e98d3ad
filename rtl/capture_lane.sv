// One converter lane: 4:1 DDR input register and bit history for word selection.
module capture_lane (
  input  logic       pad,
  input  logic       eclk,
  input  logic       gear_clk,
  input  logic       ddr_rst,
  input  logic [2:0] shift,                 // bits between the newest bit and the word's last bit
  output logic [5:0] word                   // first bit received in bit 5, one cycle after shift
);

  logic q0, q1, q2, q3;

  IDDRX2F u_iddr (
    .D(pad), .SCLK(gear_clk), .ECLK(eclk), .RST(ddr_rst), .ALIGNWD(1'b0),
    .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  // newest bit in bit 0
  logic [12:0] history;

  always_ff @(posedge gear_clk) begin
    history <= {history[8:0], q0, q1, q2, q3};
    word    <= history[4'(shift) +: 6];
  end

endmodule
