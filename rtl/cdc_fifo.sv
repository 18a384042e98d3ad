// Dual-clock FIFO with Gray pointers, cleared as one unit from either side's reset.
module cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_BITS = DEPTH_LOG2;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Pointers exported to the other side have no asynchronous reset. They
  // jump to zero only on a clock edge of their own side, and only while the
  // other side has closed its port, so a reset never shows a torn pointer.
  logic [ADDR_BITS:0] wr_bin, wr_gray;
  logic [ADDR_BITS:0] rd_bin, rd_gray;

  // handshake flags
  logic wr_clear;                           // writer asks the reader to clear
  logic rd_req;                             // reader asks the writer to clear
  logic rd_ack;                             // reader is cleared and closed

  // WRITE SIDE
  typedef enum logic [1:0] {W_CLEAR, W_ZERO, W_WAIT, W_RUN} wr_state_t;
  wr_state_t wr_state;

  logic [ADDR_BITS:0] rd_gray_wr;
  logic       rd_ack_wr, rd_req_wr;
  logic       wr_full, wr_push;

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_ptr_sync (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_wr));

  cdc_sync #(.WIDTH(2)) u_rd_flag_sync (
    .clk(wr_clk), .rst(wr_rst), .d({rd_ack, rd_req}), .q({rd_ack_wr, rd_req_wr}));

  assign wr_full  = wr_gray == {~rd_gray_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_wr[ADDR_BITS-2:0]};
  assign wr_ready = wr_state == W_RUN && !wr_full;
  assign wr_push  = wr_valid && wr_ready;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_state <= W_CLEAR;
      wr_clear <= 1'b1;
    end else begin
      case (wr_state)
        W_CLEAR: if (rd_ack_wr) wr_state <= W_ZERO;
        W_ZERO: begin
          wr_state <= W_WAIT;
          wr_clear <= 1'b0;
        end
        W_WAIT:
          if (!rd_ack_wr) begin
            if (rd_req_wr) begin
              wr_state <= W_CLEAR;
              wr_clear <= 1'b1;
            end else begin
              wr_state <= W_RUN;
            end
          end
        W_RUN:
          if (rd_req_wr) begin
            wr_state <= W_CLEAR;
            wr_clear <= 1'b1;
          end
      endcase
    end

  // The pointer is zeroed one cycle before wr_clear drops, so the reader's
  // pointer synchronizer has settled when the reader sees the drop.
  always_ff @(posedge wr_clk)
    if (wr_state == W_CLEAR && rd_ack_wr) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // READ SIDE
  typedef enum logic [1:0] {R_RESET, R_CLEAR, R_SETTLE, R_RUN} rd_state_t;
  rd_state_t rd_state;

  logic [ADDR_BITS:0] wr_gray_rd;
  logic       wr_clear_rd;
  logic       rd_empty, rd_load, rd_flush;

  cdc_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_ptr_sync (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_rd));

  cdc_sync #(.WIDTH(1)) u_wr_flag_sync (
    .clk(rd_clk), .rst(rd_rst), .d(wr_clear), .q(wr_clear_rd));

  assign rd_empty = wr_gray_rd == rd_gray;
  assign rd_flush = rd_state == R_RUN && wr_clear_rd;
  assign rd_load  = rd_state == R_RUN && !wr_clear_rd && !rd_empty && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_state <= R_RESET;
      rd_req   <= 1'b1;
      rd_ack   <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      case (rd_state)
        R_RESET:
          if (wr_clear_rd) begin
            rd_state <= R_CLEAR;
            rd_req   <= 1'b0;
            rd_ack   <= 1'b1;
          end
        R_CLEAR:
          if (!wr_clear_rd) begin
            rd_state <= R_SETTLE;
            rd_ack   <= 1'b0;
          end
        R_SETTLE: rd_state <= R_RUN;
        R_RUN:
          if (wr_clear_rd) begin
            rd_state <= R_CLEAR;
            rd_ack   <= 1'b1;
          end
      endcase

      if (rd_flush)
        rd_valid <= 1'b0;
      else if (rd_load)
        rd_valid <= 1'b1;
      else if (rd_ready)
        rd_valid <= 1'b0;
    end

  always_ff @(posedge rd_clk)
    if ((rd_state == R_RESET || rd_state == R_RUN) && wr_clear_rd) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_load) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  // STORAGE
  // A FIFO of 64 words or more keeps up to 36 bits of each word in one block
  // RAM (512 x 36) and the rest in distributed RAM. At that depth distributed
  // RAM needs four banks and a read multiplexer, which cost the 48-bit sample
  // FIFO more than 300 LUTs. Smaller FIFOs stay in distributed RAM to keep the
  // block RAM for the stores. Both parts are read on the read clock into
  // rd_data, so the timing is the same.
  localparam int BLOCK_BITS = ADDR_BITS < 6 ? 0 : WIDTH < 36 ? WIDTH : 36;
  localparam int LUT_BITS   = WIDTH - BLOCK_BITS;

  if (BLOCK_BITS > 0) begin : g_block
    (* ram_style = "block" *) logic [BLOCK_BITS-1:0] mem [2**ADDR_BITS];

    always_ff @(posedge wr_clk)
      if (wr_push) mem[wr_bin[ADDR_BITS-1:0]] <= wr_data[WIDTH-1 -: BLOCK_BITS];

    always_ff @(posedge rd_clk)
      if (rd_load) rd_data[WIDTH-1 -: BLOCK_BITS] <= mem[rd_bin[ADDR_BITS-1:0]];
  end

  if (LUT_BITS > 0) begin : g_lut
    (* ram_style = "distributed" *) logic [LUT_BITS-1:0] mem [2**ADDR_BITS];

    always_ff @(posedge wr_clk)
      if (wr_push) mem[wr_bin[ADDR_BITS-1:0]] <= wr_data[LUT_BITS-1:0];

    always_ff @(posedge rd_clk)
      if (rd_load) rd_data[LUT_BITS-1:0] <= mem[rd_bin[ADDR_BITS-1:0]];
  end

endmodule
