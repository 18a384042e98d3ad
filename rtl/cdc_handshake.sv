// Request-acknowledge transfer of a held word from one clock domain to another.
module cdc_handshake #(
  parameter int              WIDTH   = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0,
  parameter bit              REPEAT  = 1'b0   // resend whenever idle, for status words
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_load,          // take src_data when src_ready
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_dst_hold,      // source-clock level that asserts dst_rst, or 0
  output logic [WIDTH-1:0] src_held,          // word of the last transfer
  output logic             src_busy,          // transfer pending or destination in reset

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,         // one cycle per word landed
  output logic [WIDTH-1:0] dst_data
);

  logic             request_sync;
  logic             acknowledge;

  // SOURCE SIDE
  logic [WIDTH-1:0] hold;
  logic             request;
  logic             resend;
  logic             ack_sync;
  logic             dst_rst_sync;
  logic             waiting_ack;

  cdc_sync #(.WIDTH(1)) sync_ack (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(ack_sync));

  // The destination reset is followed as a level, so a word lost to that
  // reset is sent again once the destination runs. The source's own copy of
  // that level (src_dst_hold) makes the source busy and arms the resend from
  // its first cycle, two cycles before the synchronizer sees the reset.
  cdc_sync #(.WIDTH(1)) sync_dst_rst (.clk(src_clk), .rst(src_rst), .d(dst_rst), .q(dst_rst_sync));

  assign src_ready = !request && !waiting_ack && !ack_sync;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      hold        <= DEFAULT;
      request     <= 1'b0;
      waiting_ack <= 1'b0;
      resend      <= 1'b1;
    end else begin
      if (dst_rst_sync || src_dst_hold) resend <= 1'b1;

      if (src_ready && (src_load || REPEAT)) begin
        hold    <= src_data;
        request <= 1'b1;
        resend  <= dst_rst_sync || src_dst_hold;
      end else if (src_ready && resend) begin
        request <= 1'b1;
        resend  <= dst_rst_sync || src_dst_hold;
      end else if (request && ack_sync) begin
        request     <= 1'b0;
        waiting_ack <= 1'b1;
      end else if (waiting_ack && !ack_sync) begin
        waiting_ack <= 1'b0;
      end
    end

  assign src_held = hold;
  assign src_busy = request || waiting_ack || ack_sync || resend || dst_rst_sync || src_dst_hold;

  // DESTINATION SIDE
  cdc_sync #(.WIDTH(1)) sync_request (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_sync));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= DEFAULT;
    end else begin
      dst_valid <= 1'b0;
      if (request_sync && !acknowledge) begin
        dst_data    <= hold;
        dst_valid   <= 1'b1;
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end

endmodule
