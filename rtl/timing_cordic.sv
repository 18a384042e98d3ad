// Angle of the correlation peak by iterative CORDIC vectoring.
module timing_cordic (
  input  logic               clk,
  input  logic               clear,      // synchronous
  input  logic               start,
  input  logic        [25:0] x_magnitude, // ones' complement magnitudes and signs
  input  logic        [25:0] y_magnitude,
  input  logic               x_sign,
  input  logic               y_sign,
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

  typedef enum logic [1:0] {IDLE, COPY, SHIFT, ADD} state_t;

  state_t             state;
  logic signed [29:0] x, y, x_shift, y_shift;
  logic [19:0]        z;
  logic [3:0]         step, remaining;
  logic               y_negative;

  assign y_negative = y[29];

  // CONTROL
  // Step i copies x and y into the shift registers, shifts them right one bit
  // per cycle for i cycles, then adds. The copies are complemented when they
  // are to be subtracted, and the adders take the missing 1 as a carry in, so
  // no adder needs an inverter and each shift register has only two sources.
  always_ff @(posedge clk) begin
    if (clear) begin
      state     <= IDLE;
      step      <= '0;
      remaining <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state <= COPY;
        step  <= '0;
      end else begin
        case (state)
          COPY: begin
            remaining <= step;
            state     <= step == 4'd0 ? ADD : SHIFT;
          end
          SHIFT: begin
            remaining <= remaining - 4'd1;
            if (remaining == 4'd1) state <= ADD;
          end
          ADD: begin
            step <= step + 4'd1;
            if (step == 4'(STEPS - 1)) begin
              state <= IDLE;
              done  <= 1'b1;
            end else begin
              state <= COPY;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // DATAPATH
  // A negative x is turned by half a turn with the ones' complement, which
  // leaves x as its magnitude and flips the sign of y.
  logic               x_flip, y_flip;
  logic signed [30:0] x_sum, y_sum;
  logic [20:0]        z_sum;

  assign x_flip = x_sign;
  assign y_flip = y_sign ^ x_sign;
  assign x_sum  = {x, 1'b1} + {y_shift, y_negative};
  assign y_sum  = {y, 1'b1} + {x_shift, !y_negative};
  assign z_sum  = {z, 1'b1} + {y_negative ? ~atan_step(step) : atan_step(step), y_negative};

  always_ff @(posedge clk) begin
    if (start) begin
      x <= 30'(x_magnitude);
      y <= {{4{y_flip}}, y_magnitude ^ {26{y_flip}}};
      z <= x_flip ? 20'h80008 : 20'd8;
    end else if (state == ADD) begin
      x <= x_sum[30:1];
      y <= y_sum[30:1];
      z <= z_sum[20:1];
    end

    if (state == COPY) begin
      x_shift <= x ^ {30{!y_negative}};
      y_shift <= y ^ {30{y_negative}};
    end else if (state == SHIFT) begin
      x_shift <= x_shift >>> 1;
      y_shift <= y_shift >>> 1;
    end
  end

  // z starts at 8, which rounds the angle to 16 bits
  assign angle = z[19:4];

endmodule
