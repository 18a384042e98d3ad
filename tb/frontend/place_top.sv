// Placement wrapper of one capture unit and two decimators on real bank 7 pins.
module place_top (
  input  logic       dco,
  input  logic       fco,
  input  logic [3:0] lane,
  input  logic       eclk_stop,
  input  logic       div_rst,
  input  logic       rst_n,
  output logic       aligned,
  output logic       train_req,
  output logic [1:0] check                  // parity of the outputs, keeps the logic
);

  logic gear_clk, word_clk, gear_rst, word_rst, toggle_rst;
  logic [7:0] realign_count_gray;
  logic [11:0] lane_offsets;
  logic cap_valid;
  logic [11:0] cap_ch0, cap_ch1;

  capture u_capture (
    .dco, .fco, .lane, .eclk_stop, .div_rst, .gear_clk, .word_clk, .gear_rst, .word_rst, .toggle_rst,
    .aligned, .train_req, .realign_count_gray, .lane_offsets, .cap_valid, .cap_ch0, .cap_ch1);

  reset_sync u_gear_rs (.clk(gear_clk), .rst_in(!rst_n), .rst_out(gear_rst));
  reset_sync u_word_rs (.clk(word_clk), .rst_in(!rst_n), .rst_out(word_rst));
  reset_sync u_toggle_rs (.clk(word_clk), .rst_in(!rst_n), .rst_out(toggle_rst));

  logic valid0, valid1;
  logic signed [11:0] i0, q0, i1, q1;

  ddc u_ddc0 (.clk(word_clk), .rst(word_rst), .in_valid(cap_valid), .in_sample(cap_ch0),
              .out_valid(valid0), .out_i(i0), .out_q(q0));
  ddc u_ddc1 (.clk(word_clk), .rst(word_rst), .in_valid(cap_valid), .in_sample(cap_ch1),
              .out_valid(valid1), .out_i(i1), .out_q(q1));

  always_ff @(posedge word_clk) check[0] <= valid0 ^ valid1 ^ (^{i0, q0, i1, q1});
  always_ff @(posedge gear_clk) check[1] <= ^{realign_count_gray, lane_offsets};

endmodule
