// Block RAM tables at every read width, for the INITVAL layout of the DP16KD model.
module cell_rom (
  input  logic         clk,
  input  logic         clk_b,
  input  logic [127:0] stim,
  input  logic [127:0] stim_b,
  output logic [127:0] result
);

  function automatic logic [35:0] entry(input int index);
    entry = 36'(index * 40503) ^ 36'(index * index) ^ 36'(index << 21);
  endfunction

  logic [17:0] table18 [1024];
  logic [8:0]  table9 [2048];
  logic [3:0]  table4 [4096];
  logic [1:0]  table2 [8192];
  logic        table1 [16384];
  logic [35:0] table36 [512];

  initial begin
    logic [35:0] value;
    for (int i = 0; i < 16384; i++) begin
      value = entry(i);
      if (i < 512)  table36[i] = value;
      if (i < 1024) table18[i] = value[17:0];
      if (i < 2048) table9[i]  = value[8:0];
      if (i < 4096) table4[i]  = value[7:4];
      if (i < 8192) table2[i]  = value[9:8];
      table1[i] = value[12];
    end
  end

  logic [17:0] q18;
  logic [8:0]  q9;
  logic [3:0]  q4;
  logic [1:0]  q2;
  logic        q1;
  logic [35:0] q36;

  always_ff @(posedge clk) begin
    q18 <= table18[stim[9:0]];
    q9  <= table9[stim[20:10]];
    q4  <= table4[stim[32:21]];
    q2  <= table2[stim[45:33]];
    q1  <= table1[stim[59:46]];
    q36 <= table36[stim[68:60]];
  end

  assign result = 128'({q36, q18, q9, q4, q2, q1});

endmodule
