// Distributed RAM written on clk_a and read into a clk_b register, outside any cdc_fifo.
module lutram (
  input            clk_a,
  input            clk_b,
  input            write,
  input      [3:0] write_address,
  input      [3:0] write_data,
  input      [3:0] read_address,
  output reg [3:0] read_data
);

  (* ram_style = "distributed" *) reg [3:0] mem [0:15];

  always @(posedge clk_a)
    if (write) mem[write_address] <= write_data;

  always @(posedge clk_b) read_data <= mem[read_address];

endmodule
