// Angle of the correlation peak by iterative CORDIC vectoring.
module timing_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,      // synchronous
  input  logic               start,
  input  logic signed [26:0] x_in,
  input  logic signed [26:0] y_in,
  output logic               done,       // one cycle, angle valid until the next start
  output logic signed [15:0] angle       // 2^-16 turn
);

  localparam int STEPS = 16;

  // arctangent of 2^-i in 2^-20 turn
  function automatic logic [19:0] atan_step(input logic [3:0] i);
    case (i)
      4'd0:  return 20'd131072;
      4'd1:  return 20'd77376;
      4'd2:  return 20'd40884;
      4'd3:  return 20'd20753;
      4'd4:  return 20'd10417;
      4'd5:  return 20'd5213;
      4'd6:  return 20'd2607;
      4'd7:  return 20'd1304;
      4'd8:  return 20'd652;
      4'd9:  return 20'd326;
      4'd10: return 20'd163;
      4'd11: return 20'd81;
      4'd12: return 20'd41;
      4'd13: return 20'd20;
      4'd14: return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  logic signed [29:0] x, y, x_shift, y_shift, x_next, y_next;
  logic [19:0]        z;
  logic [3:0]         step, remaining;
  logic               busy, shifting;

  // CONTROL
  // Step i shifts the copies right one bit per cycle, i cycles in all, then
  // adds. The 136 cycles this takes replace two barrel shifters. The shift
  // select is a flip-flop, because it drives 60 multiplexers.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy      <= 1'b0;
      shifting  <= 1'b0;
      step      <= '0;
      remaining <= '0;
      done      <= 1'b0;
    end else if (clear) begin
      busy      <= 1'b0;
      shifting  <= 1'b0;
      step      <= '0;
      remaining <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        shifting  <= 1'b0;
        step      <= '0;
      end else if (busy && shifting) begin
        remaining <= remaining - 4'd1;
        if (remaining == 4'd1) shifting <= 1'b0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else begin
          remaining <= step + 4'd1;
          shifting  <= 1'b1;
        end
      end
    end
  end

  // DATAPATH
  assign x_next = !y[29] ? x + y_shift : x - y_shift;
  assign y_next = !y[29] ? y - x_shift : y + x_shift;

  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in < 0) begin
        x       <= -30'(x_in);
        y       <= -30'(y_in);
        x_shift <= -30'(x_in);
        y_shift <= -30'(y_in);
        z       <= 20'h80000;
      end else begin
        x       <= 30'(x_in);
        y       <= 30'(y_in);
        x_shift <= 30'(x_in);
        y_shift <= 30'(y_in);
        z       <= '0;
      end
    end else if (busy && shifting) begin
      x_shift <= x_shift >>> 1;
      y_shift <= y_shift >>> 1;
    end else if (busy) begin
      x       <= x_next;
      y       <= y_next;
      x_shift <= x_next;
      y_shift <= y_next;
      z       <= !y[29] ? z + atan_step(step) : z - atan_step(step);
    end
  end

  logic [19:0] rounded;
  assign rounded = z + 20'd8;
  assign angle   = rounded[19:4];

endmodule
