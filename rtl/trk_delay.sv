// Delay of a word by a fixed number of enabled cycles, held in distributed RAM.
module trk_delay #(
  parameter int WIDTH = 8,
  parameter int DELAY = 4                    // 1 to 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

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

endmodule
