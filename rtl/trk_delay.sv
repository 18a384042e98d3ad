// Delay of a word by a fixed number of enabled cycles, in flip-flops or distributed RAM.
module trk_delay #(
  parameter int WIDTH = 8,
  parameter int DELAY = 4,                   // 1 to 16
  parameter bit RAM   = 1'b0                 // 16-word ring in distributed RAM
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (RAM) begin : g_ring
    logic [WIDTH-1:0] ring [16];
    logic [3:0]       head, tail;

    // The read pointer runs DELAY entries behind the write pointer, so the
    // output equals the last stage of a shift register of DELAY words.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        head <= '0;
        tail <= 4'(-DELAY);
      end else if (enable) begin
        head <= head + 4'd1;
        tail <= tail + 4'd1;
      end

    always_ff @(posedge clk)
      if (enable) ring[head] <= d;

    assign q = ring[tail];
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
