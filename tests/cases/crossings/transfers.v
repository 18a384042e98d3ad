// A cdc_handshake and a cdc_fifo from clk_a to clk_b.
module transfers (
  input        clk_a,
  input        clk_b,
  input        rst_n,
  input        load,
  input  [7:0] data,
  output [7:0] word,
  output       fifo_valid,
  output [7:0] fifo_data
);

  wire rst_a, rst_b, load_a;
  wire [7:0] data_a;

  reset_sync sync_reset_a (.clk(clk_a), .rst_in(!rst_n), .rst_out(rst_a));
  reset_sync sync_reset_b (.clk(clk_b), .rst_in(!rst_n), .rst_out(rst_b));

  cdc_sync #(.WIDTH(9)) sync_pins (.clk(clk_a), .rst(rst_a), .d({load, data}), .q({load_a, data_a}));

  cdc_handshake transfer (
    .src_clk(clk_a), .src_rst(rst_a), .src_load(load_a), .src_data(data_a),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_data(word));

  cdc_fifo fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(load_a), .wr_data(data_a),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(fifo_valid), .rd_data(fifo_data));

endmodule
