// Reset synchronizer, asserted asynchronously and released on clk.
module reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic rst_meta, rst_sync;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) begin
      rst_meta <= 1'b1;
      rst_sync <= 1'b1;
    end else begin
      rst_meta <= 1'b0;
      rst_sync <= rst_meta;
    end

  assign rst_out = rst_sync;

endmodule
