// Radix-2 butterfly stage with a single-path delay feedback line.
module fft_stage #(
  parameter int  SPAN  = 1024,
  parameter int  WIDTH = 18,
  parameter bit  SHIFT = 1'b0,
  parameter bit  SATURATE = 1'b1,            // clear only where overflow is impossible
  parameter bit  ROTATE = 1'b0,              // -j on the last quarter of each input block
  parameter bit  ROTATE_SATURATE = 1'b1,
  parameter bit  LATE_WRITE = 1'b0           // register the line write of a block RAM stage
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_early,  // a sample arrives on the next cycle
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    out_early,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  localparam int LOG2SPAN = $clog2(SPAN);
  localparam int ADDR_W   = (LOG2SPAN > 0) ? LOG2SPAN : 1;
  localparam logic signed [WIDTH-1:0] MAX = {1'b0, {(WIDTH-1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MIN = {1'b1, {(WIDTH-1){1'b0}}};

  // SCALING
  function automatic logic signed [WIDTH-1:0] scale(input logic signed [WIDTH:0] x);
    logic signed [WIDTH+1:0] rounded;
    if (SHIFT) begin
      rounded = ($signed({x[WIDTH], x}) + 1) >>> 1;
      // only MAX - MIN rounds out of range
      if (SATURATE && rounded[WIDTH] != rounded[WIDTH-1])
        return MAX;
      return rounded[WIDTH-1:0];
    end
    if (SATURATE && x[WIDTH] != x[WIDTH-1])
      return x[WIDTH] ? MIN : MAX;
    return x[WIDTH-1:0];
  endfunction

  function automatic logic signed [WIDTH:0] add(input logic signed [WIDTH-1:0] a, input logic signed [WIDTH-1:0] b);
    return {a[WIDTH-1], a} + {b[WIDTH-1], b};
  endfunction

  function automatic logic signed [WIDTH:0] sub(input logic signed [WIDTH-1:0] a, input logic signed [WIDTH-1:0] b);
    return {a[WIDTH-1], a} - {b[WIDTH-1], b};
  endfunction

  // a + b + carry and a - b - borrow, each on one carry chain
  function automatic logic signed [WIDTH:0] add_carry(input logic signed [WIDTH-1:0] a,
                                                      input logic signed [WIDTH-1:0] b,
                                                      input logic carry);
    logic signed [WIDTH+1:0] wide;
    wide = {a[WIDTH-1], a, 1'b1} + {b[WIDTH-1], b, carry};
    return (WIDTH+1)'(wide >>> 1);
  endfunction

  function automatic logic signed [WIDTH:0] sub_borrow(input logic signed [WIDTH-1:0] a,
                                                       input logic signed [WIDTH-1:0] b,
                                                       input logic borrow);
    logic signed [WIDTH+1:0] wide;
    wide = {a[WIDTH-1], a, 1'b0} - {b[WIDTH-1], b, borrow};
    return (WIDTH+1)'(wide >>> 1);
  endfunction

  // POSITION AND EMIT POINTER
  // emit counts the bottom outputs of the last block that have already left,
  // up to SPAN. They leave on any cycle without a second-half input, so the
  // stage drains by itself when the input stops. pos has one bit more than a
  // block needs, to find the quarter that the previous stage hands on for
  // rotation. The RAM branch runs this control one cycle ahead of the data.
  logic                step;
  logic [LOG2SPAN+1:0] pos;
  logic [LOG2SPAN:0]   emit;
  logic                second;
  logic                take_old;
  logic                rotate;
  logic [ADDR_W-1:0]   pos_addr;
  logic [ADDR_W-1:0]   emit_addr;

  assign second    = step && pos[LOG2SPAN];
  assign take_old  = !second && !emit[LOG2SPAN];
  assign rotate    = ROTATE && pos[LOG2SPAN+1] && pos[LOG2SPAN];
  assign pos_addr  = (LOG2SPAN > 0) ? pos[ADDR_W-1:0] : '0;
  assign emit_addr = (LOG2SPAN > 0) ? emit[ADDR_W-1:0] : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pos  <= '0;
      emit <= (LOG2SPAN + 1)'(SPAN);
    end else begin
      if (step)
        pos <= pos + 1'b1;
      if (second && pos[LOG2SPAN:0] == '1)
        emit <= '0;
      else if (take_old)
        emit <= emit + 1'b1;
    end
  end

  generate
    if (SPAN >= 2) begin : g_ram
      // DELAY LINE IN RAM
      // The line is read on the cycle before its sample arrives. Block RAM
      // data is registered twice and the sample once to meet it, distributed
      // RAM data once and the sample not at all. A rotating stage on
      // distributed RAM instead reads when the sample arrives and registers
      // it once, because the -j saturation test on the sample would not fit
      // in the butterfly cycle. The difference or the new sample is written
      // from the butterfly, so a write is visible at most three cycles after
      // its input, and within two in the span-2 stage. An address is read
      // again no sooner than SPAN cycles after that input, and for the same
      // reason a read and a write never meet on one address when the read
      // matters, so the line is marked no_rw_check to keep collision logic
      // out of it.
      localparam bit    BLOCK = SPAN >= 128;
      localparam bit    EARLY = BLOCK || !ROTATE;
      localparam string STYLE = BLOCK ? "block" : "distributed";

      (* ram_style = STYLE, no_rw_check *) logic [2*WIDTH-1:0] line [SPAN];
      logic [2*WIDTH-1:0]      read_data;
      logic                    c1_second, c1_old, c1_first;
      logic [ADDR_W-1:0]       c1_addr;
      logic [2*WIDTH-1:0]      old_data;         // line word at the butterfly
      logic                    late_second, late_old, late_first;
      logic [ADDR_W-1:0]       late_addr;
      logic signed [WIDTH-1:0] new_i, new_q;     // sample at the butterfly, -j folded in
      logic                    new_carry;

      if (EARLY) begin : g_ahead
        assign step = in_early;
      end else begin : g_on_time
        logic in_valid;

        always_ff @(posedge clk or posedge rst)
          if (rst)
            in_valid <= 1'b0;
          else
            in_valid <= in_early;

        assign step = in_valid;
      end

      always_ff @(posedge clk)
        read_data <= line[second ? pos_addr : emit_addr];

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          c1_second <= 1'b0;
          c1_old    <= 1'b0;
          c1_first  <= 1'b0;
        end else begin
          c1_second <= second;
          c1_old    <= take_old;
          c1_first  <= step && !second;
        end
      end

      always_ff @(posedge clk)
        c1_addr <= pos_addr;

      // -J FOLDED INTO THE BUTTERFLY
      // A rotated sample (in_q, -in_i) is held as (in_q, ~in_i) with a carry
      // of 1, and the Q adders add or subtract it with that carry. A
      // saturated -MIN is MAX = -MIN - 1, so the carry is dropped for it.
      if (BLOCK || ROTATE) begin : g_sample
        logic                    turn;
        logic signed [WIDTH-1:0] d_i, d_q;
        logic                    d_carry;

        if (EARLY) begin : g_turn_ahead
          logic rotate_d;

          always_ff @(posedge clk)
            rotate_d <= rotate;

          assign turn = rotate_d;
        end else begin : g_turn_now
          assign turn = rotate;
        end

        always_ff @(posedge clk) begin
          d_i     <= turn ? in_q : in_i;
          d_q     <= turn ? ~in_i : in_q;
          d_carry <= turn && !(ROTATE_SATURATE && in_i == MIN);
        end

        assign new_i     = d_i;
        assign new_q     = d_q;
        assign new_carry = d_carry;
      end else begin : g_direct
        assign new_i     = in_i;
        assign new_q     = in_q;
        assign new_carry = rotate;               // never set without ROTATE
      end

      if (BLOCK) begin : g_late
        logic [2*WIDTH-1:0] read_data_d;
        logic               c2_second, c2_old, c2_first;
        logic [ADDR_W-1:0]  c2_addr;

        always_ff @(posedge clk or posedge rst) begin
          if (rst) begin
            c2_second <= 1'b0;
            c2_old    <= 1'b0;
            c2_first  <= 1'b0;
          end else begin
            c2_second <= c1_second;
            c2_old    <= c1_old;
            c2_first  <= c1_first;
          end
        end

        always_ff @(posedge clk) begin
          read_data_d <= read_data;
          c2_addr     <= c1_addr;
        end

        assign old_data    = read_data_d;
        assign late_second = c2_second;
        assign late_old    = c2_old;
        assign late_first  = c2_first;
        assign late_addr   = c2_addr;
      end else begin : g_early
        assign old_data    = read_data;
        assign late_second = c1_second;
        assign late_old    = c1_old;
        assign late_first  = c1_first;
        assign late_addr   = c1_addr;
      end

      // BUTTERFLY
      logic signed [WIDTH-1:0] a_i, a_q;
      logic signed [WIDTH:0]   sum_i, sum_q, diff_i, diff_q;

      assign a_i    = old_data[2*WIDTH-1:WIDTH];
      assign a_q    = old_data[WIDTH-1:0];
      assign sum_i  = add(a_i, new_i);
      assign diff_i = sub(a_i, new_i);
      assign sum_q  = add_carry(a_q, new_q, new_carry);
      assign diff_q = sub_borrow(a_q, new_q, new_carry);

      // LINE WRITE
      // A rotating stage on distributed RAM registers its write, because the
      // saturated difference reaches the RAM write data too late otherwise.
      // The span-2 stage cannot, because its write must be visible two cycles
      // after the input, and its small line leaves enough time. A block RAM
      // stage registers its write when LATE_WRITE asks for it, which its span
      // always allows.
      logic               write_en;
      logic [2*WIDTH-1:0] write_data;

      assign write_en   = late_second || late_first;
      assign write_data = late_second ? {scale(diff_i), scale(diff_q)} : {new_i, new_q};

      if ((EARLY && !LATE_WRITE) || SPAN < 4) begin : g_write_now
        always_ff @(posedge clk)
          if (write_en)
            line[late_addr] <= write_data;
      end else begin : g_write_late
        logic               write_en_d;
        logic [ADDR_W-1:0]  write_addr_d;
        logic [2*WIDTH-1:0] write_data_d;

        always_ff @(posedge clk or posedge rst)
          if (rst)
            write_en_d <= 1'b0;
          else
            write_en_d <= write_en;

        always_ff @(posedge clk) begin
          write_addr_d <= late_addr;
          write_data_d <= write_data;
          if (write_en_d)
            line[write_addr_d] <= write_data_d;
        end
      end

      assign out_early = late_second || late_old;

      always_ff @(posedge clk) begin
        if (late_second) begin
          out_i <= scale(sum_i);
          out_q <= scale(sum_q);
        end else begin
          out_i <= a_i;
          out_q <= a_q;
        end
      end
    end else begin : g_pair
      // INPUT ROTATION
      // The -j of the radix-2^2 pair is taken here, on second-half inputs only.
      logic                    in_valid;
      logic signed [WIDTH-1:0] rot_i, rot_q;

      always_ff @(posedge clk or posedge rst)
        if (rst)
          in_valid <= 1'b0;
        else
          in_valid <= in_early;

      assign step  = in_valid;
      assign rot_i = rotate ? in_q : in_i;
      assign rot_q = !rotate ? in_q : (ROTATE_SATURATE && in_i == MIN) ? MAX : -in_i;

      // PAIRS
      // The sum leaves on the cycle after the second sample of a pair and
      // the difference on the next cycle, before the next pair can
      // complete. The first sample is read straight from its hold register,
      // which no input can change before the sum is taken. The output is
      // left unregistered, because the core registers it.
      logic signed [WIDTH-1:0] held_i, held_q, b_i, b_q, diff_i, diff_q;
      logic                    ready_pair, pending;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          ready_pair <= 1'b0;
          pending    <= 1'b0;
        end else begin
          ready_pair <= second;
          pending    <= ready_pair;
        end
      end

      assign out_early = second || ready_pair;

      always_ff @(posedge clk) begin
        if (in_valid && !second) begin
          held_i <= in_i;
          held_q <= in_q;
        end
        b_i <= rot_i;
        b_q <= rot_q;
        if (ready_pair) begin
          diff_i <= scale(sub(held_i, b_i));
          diff_q <= scale(sub(held_q, b_q));
        end
      end

      assign out_i = pending ? diff_i : scale(add(held_i, b_i));
      assign out_q = pending ? diff_q : scale(add(held_q, b_q));
    end
  endgenerate

endmodule
