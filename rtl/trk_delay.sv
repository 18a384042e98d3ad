// Delay of a word by a fixed number of enabled cycles, in flip-flops or distributed RAM.
module trk_delay #(
  parameter int WIDTH = 8,
  parameter int DELAY = 4,                   // 1 to 16, 1 to 15 in RAM
  parameter bit RAM   = 1'b0                 // 16-word ring in distributed RAM
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (RAM) begin : g_ring
    localparam logic [3:0] REST = 4'd15;

    logic [WIDTH-1:0] ring [16];
    logic [3:0]       head;
    logic             full;

    // The pointer counts modulo DELAY, so a word is read back just before
    // it is overwritten and word 15 keeps its power-up zero. Until DELAY
    // words have been written after reset the read rests on word 15, which
    // gives the zeros of a cleared shift register.
    initial for (int i = 0; i < 16; i++) ring[i] = '0;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        head <= '0;
        full <= 1'b0;
      end else if (enable) begin
        head <= head == 4'(DELAY - 1) ? '0 : head + 4'd1;
        if (head == 4'(DELAY - 1)) full <= 1'b1;
      end

    always_ff @(posedge clk)
      if (enable) ring[head] <= d;

    assign q = ring[full ? head : REST];
  end else begin : g_shift
    // Flip-flops take no LUTs, where the RAM takes one per bit of width.
    logic [WIDTH-1:0] stage [DELAY];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        for (int i = 0; i < DELAY; i++) stage[i] <= '0;
      end else if (enable) begin
        stage[0] <= d;
        for (int i = 1; i < DELAY; i++) stage[i] <= stage[i - 1];
      end

    assign q = stage[DELAY - 1];
  end

endmodule
