// Reset synchronizer, as rtl/reset_sync.sv.
module reset_sync (
  input  clk,
  input  rst_in,
  output rst_out
);

  reg rst_meta, rst_sync;

  always @(posedge clk or posedge rst_in)
    if (rst_in) begin
      rst_meta <= 1'b1;
      rst_sync <= 1'b1;
    end else begin
      rst_meta <= 1'b0;
      rst_sync <= rst_meta;
    end

  assign rst_out = rst_sync;

endmodule
