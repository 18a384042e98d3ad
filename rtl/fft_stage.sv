// Radix-2 butterfly stage with a single-path delay feedback line.
module fft_stage #(
  parameter int  SPAN  = 1024,
  parameter int  WIDTH = 18,
  parameter bit  SHIFT = 1'b0,
  parameter bit  SATURATE = 1'b1,            // clear only where overflow is impossible
  parameter bit  ROTATE = 1'b0,              // -j on the last quarter of each input block
  parameter bit  ROTATE_SATURATE = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    out_valid,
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

  // POSITION AND EMIT POINTER
  // emit counts the bottom outputs of the last block that have already left,
  // up to SPAN. They leave on any cycle without a second-half input, so the
  // stage drains by itself when the input stops. pos has one bit more than a
  // block needs, to find the quarter that the previous stage hands on for
  // rotation.
  logic [LOG2SPAN+1:0] pos;
  logic [LOG2SPAN:0]   emit;
  logic              second;
  logic              take_old;
  logic [ADDR_W-1:0] pos_addr;
  logic [ADDR_W-1:0] emit_addr;

  assign second    = in_valid && pos[LOG2SPAN];
  assign take_old  = !second && !emit[LOG2SPAN];
  assign pos_addr  = (LOG2SPAN > 0) ? pos[ADDR_W-1:0] : '0;
  assign emit_addr = (LOG2SPAN > 0) ? emit[ADDR_W-1:0] : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pos  <= '0;
      emit <= (LOG2SPAN + 1)'(SPAN);
    end else begin
      if (in_valid)
        pos <= pos + 1'b1;
      if (second && pos[LOG2SPAN:0] == '1)
        emit <= '0;
      else if (take_old)
        emit <= emit + 1'b1;
    end
  end

  // INPUT ROTATION
  // The -j of the radix-2^2 pair is taken here, on second-half inputs only.
  logic                    rotate;
  logic signed [WIDTH-1:0] rot_i, rot_q;

  assign rotate = ROTATE && pos[LOG2SPAN+1] && pos[LOG2SPAN];
  assign rot_i  = rotate ? in_q : in_i;
  assign rot_q  = !rotate ? in_q : (ROTATE_SATURATE && in_i == MIN) ? MAX : -in_i;

  generate
    if (SPAN >= 4) begin : g_ram
      // DELAY LINE IN RAM
      // Read data is registered twice and a write becomes visible four cycles
      // after its input. An address is read again no sooner than SPAN cycles
      // after that input, so this branch needs SPAN of at least 4.
      localparam string STYLE = (SPAN >= 128) ? "block" : "distributed";

      (* ram_style = STYLE *) logic [2*WIDTH-1:0] line [SPAN];
      logic [2*WIDTH-1:0] read_data;
      logic [2*WIDTH-1:0] read_data_d;
      logic               s1_second, s1_old, s1_first;
      logic               s2_second, s2_old, s2_first;
      logic [ADDR_W-1:0]  s1_addr, s2_addr;
      logic signed [WIDTH-1:0] s1_i, s1_q, s2_i, s2_q;
      logic               write_en;
      logic [ADDR_W-1:0]  write_addr;
      logic [2*WIDTH-1:0] write_data;
      logic signed [WIDTH-1:0] a_i, a_q;

      always_ff @(posedge clk)
        read_data <= line[second ? pos_addr : emit_addr];

      always_ff @(posedge clk)
        if (write_en)
          line[write_addr] <= write_data;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          s1_second <= 1'b0;
          s1_old    <= 1'b0;
          s1_first  <= 1'b0;
          s2_second <= 1'b0;
          s2_old    <= 1'b0;
          s2_first  <= 1'b0;
          out_valid <= 1'b0;
          write_en  <= 1'b0;
        end else begin
          s1_second <= second;
          s1_old    <= take_old;
          s1_first  <= in_valid && !second;
          s2_second <= s1_second;
          s2_old    <= s1_old;
          s2_first  <= s1_first;
          out_valid <= s2_second || s2_old;
          write_en  <= s2_second || s2_first;
        end
      end

      assign a_i = read_data_d[2*WIDTH-1:WIDTH];
      assign a_q = read_data_d[WIDTH-1:0];

      always_ff @(posedge clk) begin
        read_data_d <= read_data;
        s1_addr     <= pos_addr;
        s1_i        <= rot_i;
        s1_q        <= rot_q;
        s2_addr     <= s1_addr;
        s2_i        <= s1_i;
        s2_q        <= s1_q;
        write_addr  <= s2_addr;
        if (s2_second) begin
          out_i      <= scale(add(a_i, s2_i));
          out_q      <= scale(add(a_q, s2_q));
          write_data <= {scale(sub(a_i, s2_i)), scale(sub(a_q, s2_q))};
        end else begin
          out_i      <= a_i;
          out_q      <= a_q;
          write_data <= {s2_i, s2_q};
        end
      end
    end else if (SPAN == 2) begin : g_reg
      // DELAY LINE IN REGISTERS
      // The butterfly is one cycle behind the read. With a span of 2 no
      // address is read in the cycle its difference is written.
      (* ram_style = "logic" *) logic signed [WIDTH-1:0] line_i [SPAN];
      (* ram_style = "logic" *) logic signed [WIDTH-1:0] line_q [SPAN];
      logic signed [WIDTH-1:0] a_i, a_q, b_i, b_q;
      logic                    s1_second, s1_old;
      logic [ADDR_W-1:0]       s1_addr;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          s1_second <= 1'b0;
          s1_old    <= 1'b0;
          out_valid <= 1'b0;
        end else begin
          s1_second <= second;
          s1_old    <= take_old;
          out_valid <= s1_second || s1_old;
        end
      end

      always_ff @(posedge clk) begin
        a_i     <= line_i[second ? pos_addr : emit_addr];
        a_q     <= line_q[second ? pos_addr : emit_addr];
        b_i     <= rot_i;
        b_q     <= rot_q;
        s1_addr <= pos_addr;
        if (in_valid && !second) begin
          line_i[pos_addr] <= in_i;
          line_q[pos_addr] <= in_q;
        end
        if (s1_second) begin
          out_i           <= scale(add(a_i, b_i));
          out_q           <= scale(add(a_q, b_q));
          line_i[s1_addr] <= scale(sub(a_i, b_i));
          line_q[s1_addr] <= scale(sub(a_q, b_q));
        end else begin
          out_i <= a_i;
          out_q <= a_q;
        end
      end
    end else begin : g_pair
      // PAIRS
      // The sum leaves one cycle after the second sample of a pair and the
      // difference on the next cycle, before the next pair can complete.
      logic signed [WIDTH-1:0] held_i, held_q, a_i, a_q, b_i, b_q, diff_i, diff_q;
      logic                    ready_pair, pending;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          ready_pair <= 1'b0;
          pending    <= 1'b0;
          out_valid  <= 1'b0;
        end else begin
          ready_pair <= second;
          pending    <= ready_pair;
          out_valid  <= ready_pair || pending;
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid && !second) begin
          held_i <= in_i;
          held_q <= in_q;
        end
        a_i <= held_i;
        a_q <= held_q;
        b_i <= rot_i;
        b_q <= rot_q;
        if (ready_pair) begin
          out_i  <= scale(add(a_i, b_i));
          out_q  <= scale(add(a_q, b_q));
          diff_i <= scale(sub(a_i, b_i));
          diff_q <= scale(sub(a_q, b_q));
        end else begin
          out_i <= diff_i;
          out_q <= diff_q;
        end
      end
    end
  endgenerate

endmodule
