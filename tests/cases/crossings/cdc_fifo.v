// Dual-clock FIFO of four entries with Gray pointers in distributed RAM.
module cdc_fifo (
  input            wr_clk,
  input            wr_rst,
  input            wr_valid,
  input      [7:0] wr_data,
  input            rd_clk,
  input            rd_rst,
  output reg       rd_valid,
  output reg [7:0] rd_data
);

  (* ram_style = "distributed" *) reg [7:0] mem [0:3];

  reg  [2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  wire [2:0] rd_gray_wr, wr_gray_rd;
  wire [2:0] wr_next = wr_bin + 3'd1;
  wire [2:0] rd_next = rd_bin + 3'd1;
  wire       full  = wr_gray == {~rd_gray_wr[2:1], rd_gray_wr[0]};
  wire       empty = wr_gray_rd == rd_gray;
  wire       push  = wr_valid && !full;
  wire       pop   = !empty;

  cdc_sync #(.WIDTH(3)) u_rd_ptr_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_wr));
  cdc_sync #(.WIDTH(3)) u_wr_ptr_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_rd));

  always @(posedge wr_clk)
    if (push) mem[wr_bin[1:0]] <= wr_data;

  always @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_bin  <= 3'd0;
      wr_gray <= 3'd0;
    end else if (push) begin
      wr_bin  <= wr_next;
      wr_gray <= wr_next ^ (wr_next >> 1);
    end

  always @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin   <= 3'd0;
      rd_gray  <= 3'd0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= pop;
      if (pop) begin
        rd_bin  <= rd_next;
        rd_gray <= rd_next ^ (rd_next >> 1);
      end
    end

  always @(posedge rd_clk)
    if (pop) rd_data <= mem[rd_bin[1:0]];

endmodule
