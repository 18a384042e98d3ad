// Cell model testbench: one small design as RTL and as its synthesized netlist, on random stimulus.
`timescale 1ns / 10ps
module tb_cells;

  // CLOCKS
  // The two clocks and their stimuli never share a time step, so no
  // comparison depends on event order.
  logic clk = 1'b0, clk_b = 1'b0;

  always #5 clk = !clk;

  initial begin
    #0.03;
    forever #7.3 clk_b = !clk_b;
  end

  // DESIGNS
  logic [127:0] stim = '0, stim_b = '0;
  wire  [127:0] rtl_result, gate_result;

  `CELL      rtl  (.clk, .clk_b, .stim, .stim_b, .result(rtl_result));
  `CELL_GATE gate (.clk, .clk_b, .stim, .stim_b, .result(gate_result));

  function automatic logic [127:0] draw();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  int unsigned seed = 1;
  int          cycles = 20000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
  end

  always @(posedge clk)   stim   <= #3   draw();
  always @(posedge clk_b) stim_b <= #3.1 draw();

  // COMPARISON
  longint       compared = 0, known = 0, mismatches = 0;
  logic [127:0] seen_known = '0;

  task automatic compare(string edge_name);
    for (int i = 0; i < 128; i++) begin
      compared++;
      if (rtl_result[i] !== 1'b0 && rtl_result[i] !== 1'b1) continue;
      known++;
      seen_known[i] = 1'b1;
      if (gate_result[i] !== rtl_result[i]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH t=%0t after %s bit %0d rtl=%b gate=%b", $time, edge_name, i, rtl_result[i], gate_result[i]);
      end
    end
  endtask

  always @(posedge clk)   #4.07 compare("clk");
  always @(posedge clk_b) #2.04 compare("clk_b");

  initial begin
    repeat (cycles) @(posedge clk);
    #5;
    $display("%0d bit comparisons, %0d with a known RTL value, %0d mismatches, %0d of 128 result bits ever known",
             compared, known, mismatches, $countones(seen_known));
    if (~seen_known != '0) $display("result bits never known: %h", ~seen_known);
    if (mismatches == 0 && known > compared / 4)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
