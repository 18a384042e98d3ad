// Multiplier testbench: the behavioural dsp_mult against its synthesized MULT18X18D netlist.
`timescale 1ns / 10ps
module tb_dsp #(
  parameter int A_WIDTH    = 18,
  parameter int B_WIDTH    = 18,
  parameter int P_WIDTH    = 36,
  parameter bit REGISTER_A = 1'b1,
  parameter bit REGISTER_B = 1'b1,
  parameter bit REGISTER_P = 1'b1
);

  logic clk = 1'b0;

  always #5 clk = !clk;

  // DESIGNS
  logic                      enable = 1'b1;
  logic signed [A_WIDTH-1:0] a = '0;
  logic signed [B_WIDTH-1:0] b = '0;
  wire  signed [P_WIDTH-1:0] rtl_p, gate_p;

  dsp_mult #(
    .A_WIDTH    (A_WIDTH),
    .B_WIDTH    (B_WIDTH),
    .P_WIDTH    (P_WIDTH),
    .REGISTER_A (REGISTER_A),
    .REGISTER_B (REGISTER_B),
    .REGISTER_P (REGISTER_P)
  ) rtl (.clk, .enable, .a, .b, .p(rtl_p));

  dsp_mult_gate gate (.clk, .enable, .a, .b, .p(gate_p));

  // STIMULUS
  // One operand in four is a corner value: the most negative, the most
  // positive, zero, one or minus one.
  function automatic logic [35:0] corner(input int width);
    case ($urandom_range(4))
      0:       return 36'(1) << (width - 1);
      1:       return (36'(1) << (width - 1)) - 1;
      2:       return '0;
      3:       return 36'(1);
      default: return '1;
    endcase
  endfunction

  function automatic logic [35:0] draw(input int width);
    if ($urandom_range(3) == 0) return corner(width);
    return {$urandom, $urandom};
  endfunction

  int unsigned seed = 1;
  int          cycles = 20000;
  int          cycle = 0;
  int          hold = 0;                      // cycles left in the enable phase

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
  end

  // Enable runs in phases of random length, both short and long. The
  // operand registers are loaded on the first cycles, so that the RTL holds
  // no unknown value.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    a     <= #1 A_WIDTH'(draw(A_WIDTH));
    b     <= #1 B_WIDTH'(draw(B_WIDTH));
    if (cycle >= 4 && hold == 0) begin
      enable <= #1 !enable;
      hold   <= $urandom_range(1) ? $urandom_range(3) : $urandom_range(40);
    end else if (hold > 0) begin
      hold <= hold - 1;
    end
  end

  // most negative times most negative, held through several enable phases
  initial begin
    wait (cycle == 100);
    force a = {1'b1, {(A_WIDTH-1){1'b0}}};
    force b = {1'b1, {(B_WIDTH-1){1'b0}}};
    repeat (45) @(posedge clk);
    release a;
    release b;
  end

  // COMPARISON
  localparam logic [35:0] EXTREME = 36'(1) << (A_WIDTH + B_WIDTH - 2);

  longint compared = 0, mismatches = 0, extremes = 0, enabled = 0, held = 0;

  always @(posedge clk) begin
    #3;
    if (cycle >= 4) begin
      compared++;
      if (enable) enabled++;
      else        held++;
      if (rtl_p === P_WIDTH'(EXTREME)) extremes++;
      if (gate_p !== rtl_p) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH cycle %0d a=%0d b=%0d enable=%b rtl=%0d gate=%0d", cycle, a, b, enable, rtl_p, gate_p);
      end
    end
  end

  initial begin
    wait (cycle == cycles);
    #5;
    $display("%0d cycles compared (%0d enabled, %0d held, %0d extreme products), %0d mismatches",
             compared, enabled, held, extremes, mismatches);
    if (mismatches == 0 && enabled > 0 && held > 0 && extremes > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
