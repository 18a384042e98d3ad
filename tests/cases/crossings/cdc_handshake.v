// Request-acknowledge transfer of a held word, the protocol of rtl/cdc_handshake.sv without its resend.
module cdc_handshake #(
  parameter WIDTH = 8
) (
  input              src_clk,
  input              src_rst,
  input              src_load,
  input  [WIDTH-1:0] src_data,
  input              dst_clk,
  input              dst_rst,
  output reg [WIDTH-1:0] dst_data
);

  reg [WIDTH-1:0] hold;
  reg             request, acknowledge;
  wire            ack_sync, request_sync;

  cdc_sync sync_ack (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(ack_sync));
  cdc_sync sync_request (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_sync));

  always @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      hold    <= 0;
      request <= 1'b0;
    end else if (!request && !ack_sync && src_load) begin
      hold    <= src_data;
      request <= 1'b1;
    end else if (request && ack_sync) begin
      request <= 1'b0;
    end

  always @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_data    <= 0;
    end else if (request_sync && !acknowledge) begin
      dst_data    <= hold;
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end

endmodule
