// Training sequence signs by used index, two read ports.
module est_prbs (
  input  logic        clk,
  input  logic [10:0] addr0,
  input  logic [10:0] addr1,
  output logic [1:0]  sign0,                // {real negative, imag negative}
  output logic [1:0]  sign1
);

  localparam int USED = 1536;

  typedef logic [1:0] table_t [USED];

  // x^11 + x^9 + 1 from all ones, two bits per used bin
  function automatic table_t make_table();
    logic [10:0] state;
    logic [1:0]  signs;
    state = 11'h7FF;
    for (int u = 0; u < USED; u++) begin
      for (int b = 0; b < 2; b++) begin
        signs = {signs[0], state[10] ^ state[8]};
        state = {state[9:0], signs[0]};
      end
      make_table[u] = signs;
    end
  endfunction

  localparam table_t TABLE = make_table();

  logic [1:0] rom [USED];
  initial for (int u = 0; u < USED; u++) rom[u] = TABLE[u];

  always_ff @(posedge clk) begin
    sign0 <= rom[addr0];
    sign1 <= rom[addr1];
  end

endmodule
