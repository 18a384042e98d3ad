// Simulation check of a memory without a collision bypass.
module rw_check #(
  parameter string NAME  = "memory",        // unit and memory, the head of the message
  parameter int    WIDTH = 9
) (
  input logic             clk,
  input logic             read,             // a read whose word is used
  input logic             write,
  input logic [WIDTH-1:0] read_address,
  input logic [WIDTH-1:0] write_address
);

  always_ff @(posedge clk)
    if (read && write)
      assert (read_address != write_address)
        else $error("%s word %0d read and written on one cycle, the read returns an undefined word in hardware",
                    NAME, read_address);

endmodule
