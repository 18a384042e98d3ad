// Output link framer: equalized symbols of three sectors to five LVDS lanes.
module link
  import darter_pkg::*;
#(
  parameter bit NOISE = 1'b0                         // format 1 cells with the noise field
) (
  // PROC
  input  logic                     clk_proc,
  input  logic                     rst_proc,
  input  logic [NSECTOR-1:0]       sector_rst,
  input  logic                     link_enable,

  input  logic [NSECTOR-1:0]       eq_valid,
  output logic [NSECTOR-1:0]       eq_ready,
  input  logic [NSECTOR-1:0]       eq_first,
  input  logic [NSECTOR-1:0]       eq_last,
  input  logic [NSECTOR-1:0][31:0] eq_header,
  input  logic [NSECTOR-1:0][47:0] eq_data,

  output logic [NSECTOR-1:0][31:0] cnt_sent,
  output logic [NSECTOR-1:0][15:0] cnt_drop_sector,
  output logic [15:0]              cnt_drop_format,
  output logic [15:0]              cnt_drop_link,

  // LINK GEAR AND EDGE
  input  logic                     clk_gear,
  input  logic                     rst_gear,
  input  logic                     clk_edge,
  output logic [15:0]              cnt_cut,

  output logic [4:0]               link_lane
);

  logic [4:0][3:0] lane_bits;

  link_core #(.NOISE(NOISE)) u_core (
    .clk_proc, .rst_proc, .sector_rst, .link_enable,
    .eq_valid, .eq_ready, .eq_first, .eq_last, .eq_header, .eq_data,
    .cnt_sent, .cnt_drop_sector, .cnt_drop_format, .cnt_drop_link,
    .clk_gear, .rst_gear, .cnt_cut, .lane_bits);

  // OUTPUT DDR
  // The forwarded clock is made in the top level from the 90-degree edge
  // clock, so it needs an edge clock of its own and is not built here.
  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    ODDRX2F u_oddr (
      .D0(lane_bits[lane][0]), .D1(lane_bits[lane][1]),
      .D2(lane_bits[lane][2]), .D3(lane_bits[lane][3]),
      .SCLK(clk_gear), .ECLK(clk_edge), .RST(rst_gear), .Q(link_lane[lane]));
  end

endmodule
