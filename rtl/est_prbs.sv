// Training sequence signs by bin, two read ports with a latency of two cycles.
module est_prbs (
  input  logic        clk,
  input  logic [10:0] addr0,
  input  logic [10:0] addr1,
  output logic [1:0]  sign0,                // {real negative, imag negative}
  output logic [1:0]  sign1
);

  localparam int USED = 1536;
  localparam int BINS = 2048;

  typedef logic [1:0] table_t [BINS];

  // x^11 + x^9 + 1 from all ones, two bits per used bin, used index u at bin
  // u + 1280 below 768 and at bin u - 767 above
  function automatic table_t make_table();
    logic [10:0] state;
    logic [1:0]  signs;
    make_table = '{default: 2'b00};
    state = 11'h7FF;
    for (int u = 0; u < USED; u++) begin
      for (int b = 0; b < 2; b++) begin
        signs = {signs[0], state[10] ^ state[8]};
        state = {state[9:0], signs[0]};
      end
      make_table[u < 768 ? u + 1280 : u - 767] = signs;
    end
  endfunction

  localparam table_t TABLE = make_table();

  logic [1:0] rom [BINS];
  initial for (int n = 0; n < BINS; n++) rom[n] = TABLE[n];

  // The signs are registered once more, to keep the block RAM output delay
  // off the carry chain that uses them.
  logic [1:0] read0, read1;

  always_ff @(posedge clk) begin
    read0 <= rom[addr0];
    read1 <= rom[addr1];
    sign0 <= read0;
    sign1 <= read1;
  end

endmodule
