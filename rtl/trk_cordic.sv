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
  logic signed [25:0] xr, yr, xs, ys, xn, yn;
  logic [23:0] turn, turn_neg;
  logic [4:0] step;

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
      xn    <= '0;
      yn    <= '0;
      turn     <= '0;
      turn_neg <= '0;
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

        // operands below 2^22 first, then the half turn for x < 0
        SCALE:
          if (!(&x[43:22] || ~|x[43:22]) || !(&y[43:22] || ~|y[43:22])) begin
            x <= x >>> 1;
            y <= y >>> 1;
          end else begin
            if (x < 0) begin
              xr    <= -26'(x);
              yr    <= -26'(y);
              angle <= 24'h800000;
            end else begin
              xr    <= 26'(x);
              yr    <= 26'(y);
              angle <= '0;
            end
            step  <= '0;
            state <= SHIFT;
          end

        // shifts and adds on alternate cycles
        SHIFT: begin
          xs       <= xr >>> step;
          ys       <= yr >>> step;
          xn       <= -(xr >>> step);
          yn       <= -(yr >>> step);
          turn     <= atan_step(step);
          turn_neg <= -atan_step(step);
          state    <= ROTATE;
        end

        ROTATE: begin
          xr    <= xr + (yr[25] ? yn : ys);
          yr    <= yr + (yr[25] ? xs : xn);
          angle <= angle + (yr[25] ? turn_neg : turn);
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
