// Registered stand-in for the transform core, to time and count the estimator's own logic.
module fft_core #(
  parameter int          IN_WIDTH   = 13,
  parameter int          WIDTH      = 18,
  parameter int          OUT_WIDTH  = 18,
  parameter logic [10:0] SHIFTS     = 11'b100_1000_0000,
  parameter int          OUT_SHIFT  = 0,
  parameter int          USER_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic                        in_inverse,
  input  logic [USER_WIDTH-1:0]       in_user,
  input  logic signed [IN_WIDTH-1:0]  in_i,
  input  logic signed [IN_WIDTH-1:0]  in_q,
  output logic                        in_error,
  output logic                        out_valid,
  output logic                        out_first,
  output logic                        out_last,
  output logic [10:0]                 out_index,
  output logic signed [OUT_WIDTH-1:0] out_i,
  output logic signed [OUT_WIDTH-1:0] out_q,
  output logic                        out_inverse,
  output logic [USER_WIDTH-1:0]       out_user
);
  logic [10:0] count;
  always_ff @(posedge clk or posedge rst)
    if (rst) count <= '0;
    else if (in_valid) count <= count + 1'b1;
  always_ff @(posedge clk) begin
    in_error    <= in_valid && in_first != (count == 0);
    out_valid   <= in_valid;
    out_first   <= in_first;
    out_last    <= count == 11'd2047;
    out_index   <= {<<{count}};
    out_i       <= OUT_WIDTH'(in_i);
    out_q       <= OUT_WIDTH'(in_q);
    out_inverse <= in_inverse;
    out_user    <= in_user;
  end
endmodule
