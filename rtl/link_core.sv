// Link framer logic ahead of the output DDR cells.
module link_core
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

  // LINK GEAR
  input  logic                     clk_gear,
  input  logic                     rst_gear,
  output logic [15:0]              cnt_cut,
  output logic [4:0][3:0]          lane_bits           // D0 first on the wire
);

  // LINK STATE IN PROC
  // The gear reset is stretched by reset_sync so that a short pulse is never
  // missed, then synchronized before the arbiter uses it. The toggles take
  // one stage more, so the edge that a gear reset makes by clearing a toggle
  // never reaches the arbiter before the reset itself does.
  // The synchronizer carries the inverted level, so that it reads down while
  // it refills after a proc reset.
  logic link_rst_proc, link_up, link_down;
  logic ack_toggle, cut_toggle, ack_proc, cut_proc;

  reset_sync u_link_rst (.clk(clk_proc), .rst_in(rst_gear), .rst_out(link_rst_proc));

  cdc_sync #(.WIDTH(1), .STAGES(2)) u_link_sync (
    .clk(clk_proc), .rst(rst_proc), .d(!link_rst_proc), .q(link_up));

  assign link_down = !link_up;

  cdc_sync #(.WIDTH(2), .STAGES(3)) u_toggle_sync (
    .clk(clk_proc), .rst(rst_proc), .d({ack_toggle, cut_toggle}), .q({ack_proc, cut_proc}));

  // FRONT END
  logic        front_valid, front_ready;
  logic [49:0] front_data;

  link_front #(.NOISE(NOISE)) u_front (
    .clk(clk_proc), .rst(rst_proc), .sector_rst, .link_enable, .link_down,
    .eq_valid, .eq_ready, .eq_first, .eq_last, .eq_header, .eq_data,
    .out_valid(front_valid), .out_ready(front_ready), .out_data(front_data),
    .ack_toggle(ack_proc), .cut_toggle(cut_proc),
    .cnt_sent, .cnt_drop_sector, .cnt_drop_format, .cnt_drop_link);

  // LINK FIFO
  logic        back_valid, back_ready;
  logic [49:0] back_data;

  cdc_fifo #(.WIDTH(50), .DEPTH_LOG2(4)) u_link_fifo (
    .wr_clk(clk_proc), .wr_rst(rst_proc),
    .wr_valid(front_valid), .wr_ready(front_ready), .wr_data(front_data),
    .rd_clk(clk_gear), .rd_rst(rst_gear),
    .rd_valid(back_valid), .rd_ready(back_ready), .rd_data(back_data));

  // BACK END

  link_back u_back (
    .clk(clk_gear), .rst(rst_gear),
    .in_valid(back_valid), .in_ready(back_ready), .in_data(back_data),
    .lane_bits, .ack_toggle, .cut_toggle, .cnt_cut);

endmodule
