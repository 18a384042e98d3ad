// Pipelined 2,048-point radix-2^2 SDF transform, natural order in, bit-reversed out.
module fft_core #(
  parameter int          IN_WIDTH   = 13,
  parameter int          WIDTH      = 18,
  parameter int          OUT_WIDTH  = 18,
  parameter logic [10:0] SHIFTS     = 11'b100_1000_0000,  // bit s halves the output of stage s
  parameter int          OUT_SHIFT  = 0,                  // negative shifts left
  parameter int          USER_WIDTH = 1,
  parameter logic [10:0] LATE_WRITES = '0                 // bit s registers the line write of stage s
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic                        in_inverse,
  input  logic [USER_WIDTH-1:0]       in_user,
  input  logic signed [IN_WIDTH-1:0]  in_i,
  input  logic signed [IN_WIDTH-1:0]  in_q,
  output logic                        in_error,

  output logic                        out_valid,
  output logic                        out_first,
  output logic                        out_last,
  output logic [10:0]                 out_index,
  output logic signed [OUT_WIDTH-1:0] out_i,
  output logic signed [OUT_WIDTH-1:0] out_q,
  output logic                        out_inverse,
  output logic [USER_WIDTH-1:0]       out_user
);

  localparam int LOG2N  = 11;
  localparam int NODES  = 2 * LOG2N + 1;

  // INPUT
  // The inverse transform swaps I and Q on the way in and on the way out.
  logic [LOG2N-1:0] in_pos;
  logic             frame_start;
  logic             frame_inverse;
  logic             inverse_now;

  assign frame_start = in_valid && in_pos == '0;
  assign inverse_now = frame_start ? in_inverse : frame_inverse;

  logic                    node_early [NODES] /* verilator split_var */;  // a sample on the next cycle
  logic signed [WIDTH-1:0] node_i     [NODES] /* verilator split_var */;
  logic signed [WIDTH-1:0] node_q     [NODES] /* verilator split_var */;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_pos        <= '0;
      frame_inverse <= 1'b0;
      in_error      <= 1'b0;
    end else begin
      in_error      <= in_valid && (in_first != (in_pos == '0));
      if (in_valid)
        in_pos <= in_pos + 1'b1;
      if (frame_start)
        frame_inverse <= in_inverse;
    end
  end

  assign node_early[0] = in_valid;

  always_ff @(posedge clk) begin
    node_i[0] <= WIDTH'(inverse_now ? in_q : in_i);
    node_q[0] <= WIDTH'(inverse_now ? in_i : in_q);
  end

  // SATURATION PLAN
  // Bit s marks butterfly s, bit LOG2N + s the rotation or twiddle after it.
  // Saturation logic is left out wherever the largest possible input cannot
  // reach full scale, which changes no result.
  function automatic logic [2*LOG2N-1:0] overflow_plan();
    real bound, top;
    overflow_plan = '0;
    top   = 2.0 ** (WIDTH - 1) - 1.0;
    bound = 2.0 ** (IN_WIDTH - 1);
    for (int s = 0; s < LOG2N; s++) begin
      bound = SHIFTS[s] ? bound + 1.0 : 2.0 * bound;
      if (bound > top) begin
        overflow_plan[s] = 1'b1;
        bound = top + 1.0;
      end
      if (s % 2 == 1 && s < LOG2N - 1)
        bound = $floor(bound * 1.41426) + 1.0;
      if (s < LOG2N - 1 && bound > top) begin
        overflow_plan[LOG2N+s] = 1'b1;
        bound = top + 1.0;
      end
    end
  endfunction

  localparam logic [2*LOG2N-1:0] OVERFLOW = overflow_plan();

  // STAGES
  // Every block passes on a valid one cycle ahead of its data, so that a
  // stage can read its delay line before the sample arrives. The -j after an
  // even stage is applied in the butterfly of the odd stage that follows it.
  // Every stage registers its input sample, so no twiddle registers its
  // output.
  for (genvar s = 0; s < LOG2N; s++) begin : g_stage
    localparam bit ROTATE = s % 2 == 1;

    fft_stage #(
      .SPAN            (1 << (LOG2N - 1 - s)),
      .WIDTH           (WIDTH),
      .SHIFT           (SHIFTS[s]),
      .SATURATE        (OVERFLOW[s]),
      .ROTATE          (ROTATE),
      .ROTATE_SATURATE (ROTATE ? OVERFLOW[LOG2N+s-1] : 1'b0),
      .LATE_WRITE      (LATE_WRITES[s])
    ) u_stage (
      .clk       (clk),
      .rst       (rst),
      .in_early  (node_early[2*s]),
      .in_i      (node_i[2*s]),
      .in_q      (node_q[2*s]),
      .out_early (node_early[2*s+1]),
      .out_i     (node_i[2*s+1]),
      .out_q     (node_q[2*s+1])
    );

    if (s == LOG2N - 1 || s % 2 == 0) begin : g_through
      assign node_early[2*s+2] = node_early[2*s+1];
      assign node_i[2*s+2]     = node_i[2*s+1];
      assign node_q[2*s+2]     = node_q[2*s+1];
    end else begin : g_twiddle
      fft_twiddle #(
        .SIZE     (1 << (LOG2N + 1 - s)),
        .WIDTH    (WIDTH),
        .SATURATE (OVERFLOW[LOG2N+s]),
        .REGISTER (1'b0)
      ) u_twiddle (
        .clk       (clk),
        .rst       (rst),
        .in_early  (node_early[2*s+1]),
        .in_i      (node_i[2*s+1]),
        .in_q      (node_q[2*s+1]),
        .out_early (node_early[2*s+2]),
        .out_i     (node_i[2*s+2]),
        .out_q     (node_q[2*s+2])
      );
    end
  end

  // FRAME SIDEBAND
  // At most three transforms are in the pipeline at once, so four entries
  // never overflow.
  logic [USER_WIDTH:0] side [4];
  logic [2:0]          side_write;
  logic [2:0]          side_read;
  logic [LOG2N-1:0]    out_pos;
  logic                last_valid;
  logic                last_bin;

  assign last_bin = last_valid && out_pos == '1;

  always_ff @(posedge clk) begin
    if (frame_start)
      side[side_write[1:0]] <= {in_inverse, in_user};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      side_write <= '0;
      side_read  <= '0;
      out_pos    <= '0;
      last_valid <= 1'b0;
    end else begin
      last_valid <= node_early[NODES-1];
      if (frame_start)
        side_write <= side_write + 1'b1;
      if (last_bin)
        side_read <= side_read + 1'b1;
      if (last_valid)
        out_pos <= out_pos + 1'b1;
    end
  end

  // OUTPUT SCALING
  localparam logic signed [OUT_WIDTH-1:0] OUT_MAX = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] OUT_MIN = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  function automatic logic signed [OUT_WIDTH-1:0] out_scale(input logic signed [WIDTH-1:0] x);
    logic signed [WIDTH+OUT_WIDTH:0] wide;
    if (OUT_SHIFT > 0)
      wide = ((WIDTH+OUT_WIDTH+1)'(x >>> (OUT_SHIFT > 0 ? OUT_SHIFT - 1 : 0)) + 1) >>> 1;
    else
      wide = (WIDTH+OUT_WIDTH+1)'(x) <<< (OUT_SHIFT < 0 ? -OUT_SHIFT : 0);
    if (wide[WIDTH+OUT_WIDTH:OUT_WIDTH-1] != '0 && wide[WIDTH+OUT_WIDTH:OUT_WIDTH-1] != '1)
      return wide[WIDTH+OUT_WIDTH] ? OUT_MIN : OUT_MAX;
    return wide[OUT_WIDTH-1:0];
  endfunction

  function automatic logic [LOG2N-1:0] bit_reverse(input logic [LOG2N-1:0] x);
    for (int b = 0; b < LOG2N; b++)
      bit_reverse[b] = x[LOG2N-1-b];
  endfunction

  logic                    head_inverse;
  logic [USER_WIDTH-1:0]   head_user;
  logic signed [OUT_WIDTH-1:0] scaled_i, scaled_q;

  assign {head_inverse, head_user} = side[side_read[1:0]];
  assign scaled_i = out_scale(node_i[NODES-1]);
  assign scaled_q = out_scale(node_q[NODES-1]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= last_valid;
      out_first <= last_valid && out_pos == '0;
      out_last  <= last_bin;
    end
  end

  always_ff @(posedge clk) begin
    out_index   <= bit_reverse(out_pos);
    out_i       <= head_inverse ? scaled_q : scaled_i;
    out_q       <= head_inverse ? scaled_i : scaled_q;
    out_inverse <= head_inverse;
    out_user    <= head_user;
  end

endmodule
