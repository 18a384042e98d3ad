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

  // A halved sum always fits, because (a + b + 1) / 2 lies between MIN and MAX
  // for any two samples, so it is rounded without a saturation test.
  function automatic logic signed [WIDTH-1:0] half(input logic signed [WIDTH:0] x);
    logic signed [WIDTH+1:0] rounded;
    rounded = $signed({x[WIDTH], x}) + 1;
    return WIDTH'(rounded >>> 1);
  endfunction

  // (a + b + 1) / 2 on one carry chain
  function automatic logic signed [WIDTH-1:0] half_sum(input logic signed [WIDTH-1:0] a,
                                                      input logic signed [WIDTH-1:0] b);
    logic signed [WIDTH+1:0] wide;
    wide = {a[WIDTH-1], a, 1'b1} + {b[WIDTH-1], b, 1'b1};
    return WIDTH'(wide >>> 2);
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

  // Counters of up to six bits take fewer LUTs without a carry chain.
  localparam bit SHORT = LOG2SPAN + 2 <= 6;

  function automatic logic [LOG2SPAN+1:0] increment(input logic [LOG2SPAN+1:0] x);
    logic carry;
    carry = 1'b1;
    for (int b = 0; b < LOG2SPAN + 2; b++) begin
      increment[b] = x[b] ^ carry;
      carry        = carry & x[b];
    end
  endfunction

  logic [LOG2SPAN+1:0] pos_next;
  logic [LOG2SPAN:0]   emit_next;

  assign pos_next  = SHORT ? increment(pos) : pos + 1'b1;
  assign emit_next = SHORT ? (LOG2SPAN+1)'(increment((LOG2SPAN+2)'(emit))) : emit + 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pos  <= '0;
      emit <= (LOG2SPAN + 1)'(SPAN);
    end else begin
      if (step)
        pos <= pos_next;
      if (second && pos[LOG2SPAN:0] == '1)
        emit <= '0;
      else if (take_old)
        emit <= emit_next;
    end
  end

  generate
    if (SPAN >= 2) begin : g_ram
      // DELAY LINE IN RAM
      // The line is read on the cycle before its sample arrives, and its data
      // is registered twice while the sample is registered once to meet it. A
      // rotating stage on distributed RAM instead reads when the sample
      // arrives and registers its data once. The difference or the new sample
      // is written from the butterfly, so a write is visible at most three
      // cycles after its input, and within two in the span-2 stage.
      // An address is read again no sooner than SPAN cycles after that input,
      // and for the same reason a read and a write never meet on one address
      // when the read matters, so the line is marked no_rw_check to keep
      // collision logic out of it.
      localparam bit    BLOCK = SPAN >= 128;
      localparam bit    EARLY = BLOCK || !ROTATE;
      localparam string STYLE = BLOCK ? "block" : "distributed";

      logic [2*WIDTH-1:0]      read_data;
      logic [ADDR_W-1:0]       read_addr;
      logic                    line_write;
      logic [ADDR_W-1:0]       line_addr;
      logic [2*WIDTH-1:0]      line_data;
      logic                    c1_second, c1_old, c1_first;
      logic [ADDR_W-1:0]       c1_addr;
      logic [2*WIDTH-1:0]      old_data;         // line word at the butterfly
      logic                    late_second, late_old, late_first;
      logic [ADDR_W-1:0]       late_addr;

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

      assign read_addr = second ? pos_addr : emit_addr;

      if (BLOCK || !EARLY) begin : g_line
        (* ram_style = STYLE, no_rw_check *) logic [2*WIDTH-1:0] line [SPAN];

        always_ff @(posedge clk) begin
          read_data <= line[read_addr];
          if (line_write)
            line[line_addr] <= line_data;
        end
      end else begin : g_late_read
        // A distributed line that reads ahead registers its address instead
        // of its data and is read on the next cycle, straight into the data
        // registers that follow. The word is that of a registered read,
        // because a read and a write never meet on one address when the read
        // matters. A line of four banks is read as two halves and selected,
        // which takes three LUTs per bit, where one read of the whole line
        // takes four.
        logic [ADDR_W-1:0] read_addr_d;

        always_ff @(posedge clk)
          read_addr_d <= read_addr;

        if (SPAN <= 32) begin : g_whole_line
          (* ram_style = "distributed", no_rw_check *) logic [2*WIDTH-1:0] line [SPAN];

          always_ff @(posedge clk)
            if (line_write)
              line[line_addr] <= line_data;

          assign read_data = line[read_addr_d];
        end else begin : g_halves
          (* ram_style = "distributed", no_rw_check *) logic [2*WIDTH-1:0] low [SPAN/2];
          (* ram_style = "distributed", no_rw_check *) logic [2*WIDTH-1:0] high [SPAN/2];

          always_ff @(posedge clk) begin
            if (line_write && !line_addr[ADDR_W-1])
              low[line_addr[ADDR_W-2:0]] <= line_data;
            if (line_write && line_addr[ADDR_W-1])
              high[line_addr[ADDR_W-2:0]] <= line_data;
          end

          assign read_data = read_addr_d[ADDR_W-1] ? high[read_addr_d[ADDR_W-2:0]] : low[read_addr_d[ADDR_W-2:0]];
        end
      end

`ifndef SYNTHESIS
      // A line read is used for a second-half input or a bottom output. The
      // late read of a distributed line matches a registered read only under
      // the same rule, so the check is on the cycle of the early address.
      rw_check #(.NAME($sformatf("fft_stage: span %0d line", SPAN)), .WIDTH(ADDR_W)) line_check (
        .clk, .read(second || take_old), .write(line_write), .read_address(read_addr), .write_address(line_addr)
      );
`endif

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

      if (EARLY) begin : g_late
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

      // -J ON THE SAMPLE
      // A rotated sample (in_q, -in_i) is taken as (in_q, ~in_i) with a carry
      // of 1, and the Q adders add or subtract it with that carry. A
      // saturated -MIN is MAX = -MIN - 1, so the carry is dropped for it.
      logic                    turn;
      logic signed [WIDTH-1:0] sample_i, sample_q;
      logic                    sample_carry;

      if (EARLY) begin : g_turn_ahead
        logic rotate_d;

        always_ff @(posedge clk)
          rotate_d <= rotate;

        assign turn = rotate_d;
      end else begin : g_turn_now
        assign turn = rotate;
      end

      assign sample_i     = turn ? in_q : in_i;
      assign sample_q     = turn ? ~in_i : in_q;
      assign sample_carry = turn && !(ROTATE_SATURATE && in_i == MIN);

      // BUTTERFLY
      logic signed [WIDTH-1:0] a_i, a_q;
      logic [2*WIDTH-1:0]      out_data;
      logic [2*WIDTH-1:0]      write_data;

      assign a_i = old_data[2*WIDTH-1:WIDTH];
      assign a_q = old_data[WIDTH-1:0];

      if (SHIFT) begin : g_halve
        logic signed [WIDTH-1:0] new_i, new_q;
        logic                    new_carry;
        logic signed [WIDTH:0]   sum_q, diff_i, diff_q;

        always_ff @(posedge clk) begin
          new_i     <= sample_i;
          new_q     <= sample_q;
          new_carry <= sample_carry;
        end

        // The difference takes the extended form, which keeps its rounding
        // adder apart. Merged into one sum of three terms it costs more.
        assign sum_q  = add_carry(a_q, new_q, new_carry);
        assign diff_i = sub_borrow(a_i, new_i, 1'b0);
        assign diff_q = sub_borrow(a_q, new_q, new_carry);

        assign out_data   = late_second ? {half_sum(a_i, new_i), half(sum_q)} : old_data;
        assign write_data = late_second ? {scale(diff_i), scale(diff_q)} : {new_i, new_q};
      end else begin : g_whole
        // ADDERS WITHOUT MULTIPLEXERS
        // The sample is held inverted for a second-half input and as is
        // otherwise, so the difference adder passes a first-half sample
        // through when its line operand is zero. A second copy is forced to
        // all ones outside the second half by its register's own set, so the
        // sum adder, which takes it inverted, passes the line word through.
        logic                    next_second;            // late_second of the next cycle
        logic signed [WIDTH-1:0] turned_i, turned_q, addend_i, addend_q, next_i, next_q;
        logic                    diff_carry, sum_borrow;
        logic signed [WIDTH-1:0] line_i, line_q;        // line operand of the difference
        logic signed [WIDTH:0]   sum_i, sum_q, diff_i, diff_q;

        assign next_second = EARLY ? c1_second : second;
        assign next_i      = sample_i ^ {WIDTH{next_second}};
        assign next_q      = sample_q ^ {WIDTH{next_second}};

        always_ff @(posedge clk) begin
          turned_i   <= next_i;
          turned_q   <= next_q;
          addend_i   <= next_second ? next_i : '1;
          addend_q   <= next_second ? next_q : '1;
          diff_carry <= next_second ^ sample_carry;
          sum_borrow <= !(next_second && sample_carry);
        end

        assign sum_i    = sub_borrow(a_i, addend_i, 1'b1);
        assign sum_q    = sub_borrow(a_q, addend_q, sum_borrow);
        assign diff_i   = add_carry(line_i, turned_i, late_second);
        assign diff_q   = add_carry(line_q, turned_q, diff_carry);
        assign out_data = {scale(sum_i), scale(sum_q)};

        // The second line data register has a copy cleared outside the
        // second half.
        if (EARLY) begin : g_pass
          logic [2*WIDTH-1:0] read_gated;

          always_ff @(posedge clk)
            read_gated <= next_second ? read_data : '0;

          assign {line_i, line_q} = read_gated;
          assign write_data       = {scale(diff_i), scale(diff_q)};
        end else begin : g_select
          assign {line_i, line_q} = old_data;
          assign write_data       = late_second ? {scale(diff_i), scale(diff_q)} : {turned_i, turned_q};
        end
      end

      // LINE WRITE
      // A rotating stage on distributed RAM registers its write, because the
      // saturated difference reaches the RAM write data too late otherwise.
      // The span-2 stage cannot, because its write must be visible two cycles
      // after the input, and its small line leaves enough time. A block RAM
      // stage registers its write when LATE_WRITE asks for it, and always
      // when it halves, because the rounding adds a second carry chain in
      // front of the RAM data input. Its span always allows this.
      localparam bit REGISTER_WRITE = !EARLY || LATE_WRITE || (BLOCK && SHIFT);

      logic write_en;

      assign write_en = late_second || late_first;

      if (!REGISTER_WRITE || SPAN < 4) begin : g_write_now
        assign line_write = write_en;
        assign line_addr  = late_addr;
        assign line_data  = write_data;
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
        end

        assign line_write = write_en_d;
        assign line_addr  = write_addr_d;
        assign line_data  = write_data_d;
      end

      assign out_early = late_second || late_old;

      always_ff @(posedge clk)
        {out_i, out_q} <= out_data;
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
      // The first sample of a pair waits in its hold register and moves on
      // with the second sample. One adder per part forms the sum on the next
      // cycle and the difference on the cycle after, from the second sample
      // as is and then inverted with a carry, and registers it. The next
      // pair's second sample can arrive no earlier than on the difference
      // cycle. The output is scaled from that register and left
      // unregistered, because the core registers it.
      logic signed [WIDTH-1:0] held_i, held_q, first_i, first_q, addend_i, addend_q;
      logic signed [WIDTH:0]   total_i, total_q;
      logic                    ready_pair, summing;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          ready_pair <= 1'b0;
          summing    <= 1'b0;
        end else begin
          ready_pair <= second;
          summing    <= ready_pair;
        end
      end

      assign out_early = ready_pair || summing;

      always_ff @(posedge clk) begin
        if (in_valid && !second) begin
          held_i <= in_i;
          held_q <= in_q;
        end
        if (second) begin
          first_i <= held_i;
          first_q <= held_q;
        end
        addend_i <= second ? rot_i : ~addend_i;
        addend_q <= second ? rot_q : ~addend_q;
        total_i  <= add_carry(first_i, addend_i, summing);
        total_q  <= add_carry(first_q, addend_q, summing);
      end

      assign out_i = scale(total_i);
      assign out_q = scale(total_q);
    end
  endgenerate

endmodule
