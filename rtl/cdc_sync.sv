// Multi-flop synchronizer for levels and Gray-coded buses.
module cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_meta;
  logic [WIDTH-1:0] stage_sync [STAGES-1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_meta <= '0;
      for (int s = 0; s < STAGES - 1; s++) stage_sync[s] <= '0;
    end else begin
      stage_meta   <= d;
      stage_sync[0] <= stage_meta;
      for (int s = 1; s < STAGES - 1; s++) stage_sync[s] <= stage_sync[s-1];
    end

  assign q = stage_sync[STAGES-2];

endmodule
