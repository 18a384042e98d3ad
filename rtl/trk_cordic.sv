// Angle of a wide complex value by shift-and-add vectoring, one step per cycle.
module trk_cordic
  import trk_tables::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [47:0] x_in,
  input  logic signed [47:0] y_in,
  output logic               done,          // one cycle, angle valid until the next start
  output logic [23:0]        angle          // 2^24 per turn
);

  localparam int ITERATIONS = 20;

  typedef enum logic [1:0] {IDLE, SCALE, SHIFT, ROTATE} state_t;

  state_t state;
  logic signed [43:0] x, y;              // the slope sum needs 44 bits
  logic signed [25:0] xr, yr, xs, ys;
  logic [23:0] turn;
  logic [4:0] step;

  // a + b or a - b on one carry chain, the carry-in riding on an extra low bit
  function automatic logic [25:0] add_sub(input logic [25:0] a, input logic [25:0] b, input logic subtract);
    logic [26:0] t;
    t = {a, 1'b1} + {b ^ {26{subtract}}, subtract};
    return t[26:1];
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
      x     <= '0;
      y     <= '0;
      xr    <= '0;
      yr    <= '0;
      xs    <= '0;
      ys    <= '0;
      turn  <= '0;
      step  <= '0;
      angle <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            x     <= 44'(x_in);
            y     <= 44'(y_in);
            state <= SCALE;
          end

        // Operands below 2^22 first, then the half turn for x < 0. The start
        // values are loaded on every scaling cycle, and only the last load
        // counts, so the range test drives just the shift and the state.
        SCALE: begin
          if (x < 0) begin
            xr    <= -26'(x);
            yr    <= -26'(y);
            angle <= 24'h800000;
          end else begin
            xr    <= 26'(x);
            yr    <= 26'(y);
            angle <= '0;
          end
          step <= '0;
          if (!(&x[43:22] || ~|x[43:22]) || !(&y[43:22] || ~|y[43:22])) begin
            x <= x >>> 1;
            y <= y >>> 1;
          end else begin
            state <= SHIFT;
          end
        end

        // shifts and adds on alternate cycles
        SHIFT: begin
          xs    <= xr >>> step;
          ys    <= yr >>> step;
          turn  <= atan_step(step);
          state <= ROTATE;
        end

        ROTATE: begin
          xr    <= add_sub(xr, ys, yr[25]);
          yr    <= add_sub(yr, xs, !yr[25]);
          angle <= 24'(add_sub(26'(angle), 26'(turn), yr[25]));
          step  <= step + 5'd1;
          state <= SHIFT;
          if (step == 5'(ITERATIONS - 1)) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end

endmodule
