// Block RAMs at every port width, with byte enables, read modes and a read reset, for the DP16KD model.
module cell_bram (
  input  logic         clk,
  input  logic         clk_b,
  input  logic [127:0] stim,
  input  logic [127:0] stim_b,
  output logic [127:0] result
);

  // Addresses come from a window of 64 words that still sets every address
  // bit, so that reads often find a written word.
  function automatic logic [13:0] window(input logic [5:0] draw);
    window = draw[5] ? {~draw[4:0], draw[3:0], ~draw[4:0]} : 14'(draw[4:0]);
  endfunction

  logic [13:0] bytes_write, bytes_read, nibbles_addr, pairs_write, pairs_read, bits_write, bits_read;

  assign bytes_write  = window(stim[33:28]);
  assign bytes_read   = window(stim_b[31:26]);
  assign nibbles_addr = window(stim[49:44]);
  assign pairs_write  = window(stim[60:55]);
  assign pairs_read   = window(stim[71:66]);
  assign bits_write   = window(stim[78:73]);
  assign bits_read    = window(stim[85:80]);

  // 1024 x 18, TWO CLOCKS, BYTE ENABLES
  logic [17:0] dual [1024];
  logic [17:0] dual_a, dual_b;
  logic [13:0] dual_addr_a, dual_addr_b;

  assign dual_addr_a = window(stim[5:0]);
  assign dual_addr_b = window(stim_b[5:0]);

  always_ff @(posedge clk) begin
    if (stim[6] & stim[7]) dual[dual_addr_a[9:0]][8:0]  <= stim[16:8];
    if (stim[6] & stim[17]) dual[dual_addr_a[9:0]][17:9] <= stim[26:18];
    dual_a <= dual[dual_addr_a[9:0]];
  end

  always_ff @(posedge clk_b)
    if (stim_b[6]) begin
      dual[dual_addr_b[9:0]] <= stim_b[24:7];
      dual_b            <= stim_b[24:7];
    end else begin
      dual_b <= dual[dual_addr_b[9:0]];
    end

  // 2048 x 9, WRITE ON ONE CLOCK, READ ON THE OTHER
  logic [8:0]  bytes [2048];
  logic [8:0]  bytes_q;

  always_ff @(posedge clk)
    if (stim[27]) bytes[bytes_write[10:0]] <= stim[42:34];

  always_ff @(posedge clk_b)
    if (stim_b[25]) bytes_q <= bytes[bytes_read[10:0]];

  // 4096 x 4, NO CHANGE ON WRITE
  logic [3:0]  nibbles [4096];
  logic [3:0]  nibbles_q;

  always_ff @(posedge clk)
    if (stim[43]) nibbles[nibbles_addr[11:0]] <= stim[53:50];
    else          nibbles_q <= nibbles[nibbles_addr[11:0]];

  // 8192 x 2, READ REGISTER WITH SYNCHRONOUS RESET
  logic [1:0]  pairs [8192];
  logic [1:0]  pairs_q;

  always_ff @(posedge clk) begin
    if (stim[54]) pairs[pairs_write[12:0]] <= stim[62:61];
    if (stim[63] & stim[64] & stim[65]) pairs_q <= 2'b00;
    else                                pairs_q <= pairs[pairs_read[12:0]];
  end

  // 16384 x 1
  logic        bits [16384];
  logic        bits_q;

  always_ff @(posedge clk) begin
    if (stim[72]) bits[bits_write] <= stim[79];
    bits_q <= bits[bits_read];
  end

  // 512 x 36, FOUR BYTE ENABLES
  logic [35:0] wide [512];
  logic [35:0] wide_q;
  logic [13:0] wide_write, wide_read;
  logic [35:0] wide_data;

  assign wide_write = window(stim[91:86]);
  assign wide_read  = window(stim_b[37:32]);
  assign wide_data  = stim[127:92];

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      if (stim[92 + lane]) wide[wide_write[8:0]][9 * lane +: 9] <= wide_data[9 * lane +: 9];

  always_ff @(posedge clk_b)
    wide_q <= wide[wide_read[8:0]];

  assign result = 128'({wide_q, dual_a, dual_b, bytes_q, nibbles_q, pairs_q, bits_q});

endmodule
