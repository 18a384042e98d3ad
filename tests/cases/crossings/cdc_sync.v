// Two-flop synchronizer, as rtl/cdc_sync.sv.
module cdc_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage_meta, stage_sync;

  always @(posedge clk or posedge rst)
    if (rst) begin
      stage_meta <= 0;
      stage_sync <= 0;
    end else begin
      stage_meta <= d;
      stage_sync <= stage_meta;
    end

  assign q = stage_sync;

endmodule
