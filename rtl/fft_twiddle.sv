// Twiddle multiplier that closes a radix-2^2 stage pair.
module fft_twiddle #(
  parameter int SIZE  = 2048,                 // block size N' of the stage pair
  parameter int WIDTH = 18,
  parameter bit SATURATE = 1'b1,
  parameter bit REGISTER = 1'b0               // register the output
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_early,   // a sample arrives on the next cycle
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    out_early,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  localparam int LOG2SIZE = $clog2(SIZE);
  localparam int QUARTER  = SIZE / 4;
  localparam int FRAC     = 16;
  localparam int TW       = 18;
  localparam logic signed [WIDTH-1:0] MAX = {1'b0, {(WIDTH-1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MIN = {1'b1, {(WIDTH-1){1'b0}}};

  localparam int RW = WIDTH + TW - FRAC + 2;    // width after rounding

  // ROUNDING AND SATURATION
  function automatic logic signed [RW-1:0] round_half_up(input logic signed [WIDTH+TW:0] x);
    logic signed [RW:0] rounded;
    rounded = ($signed(x[WIDTH+TW:FRAC-1]) + 1) >>> 1;
    return rounded[RW-1:0];
  endfunction

  function automatic logic signed [WIDTH-1:0] clamp(input logic signed [RW-1:0] x);
    if (SATURATE && x[RW-1:WIDTH-1] != '0 && x[RW-1:WIDTH-1] != '1)
      return x[RW-1] ? MIN : MAX;
    return x[WIDTH-1:0];
  endfunction

  // TABLES
  // Entries are round(65536 cos) and round(-65536 sin). The block RAM
  // table holds a quarter wave, the 512 and 128-point logic tables only the
  // first octant and its end point, and the rest of the quarter is read
  // mirrored.
  localparam int OCTANT = QUARTER / 2;

  typedef logic [2*TW-1:0] table_t [QUARTER];
  typedef logic [2*TW-1:0] octant_t [OCTANT+1];

  // Bit 16 of the cosine is stored inverted, so that W^0 reads as zero
  // and the block RAM output register can be reset to it.
  localparam logic [2*TW-1:0] FLIP = {TW'(1 << FRAC), TW'(0)};

  function automatic logic [2*TW-1:0] entry(input int r);
    real angle;
    int  c, s;
    angle = 2.0 * 3.14159265358979323846 * r / SIZE;
    c = int'($floor($cos(angle) * 65536.0 + 0.5));
    s = int'($floor(-$sin(angle) * 65536.0 + 0.5));
    return {TW'(c), TW'(s)};
  endfunction

  function automatic table_t make_table();
    for (int r = 0; r < QUARTER; r++)
      make_table[r] = entry(r) ^ FLIP;
  endfunction

  function automatic octant_t make_octant();
    for (int r = 0; r <= OCTANT; r++)
      make_octant[r] = entry(r);
  endfunction

  // The smallest tables hold every exponent as the three values the product
  // takes: w_i, w_i + w_q and w_q - w_i.
  typedef logic [3*TW-1:0] full_t [SIZE];

  function automatic full_t make_full();
    logic signed [TW-1:0] c1, s1, w_i, w_q;
    for (int m = 0; m < SIZE; m++) begin
      {c1, s1} = entry(m % QUARTER);
      case (m / QUARTER)
        0:       begin w_i = c1;  w_q = s1;  end
        1:       begin w_i = s1;  w_q = -c1; end
        2:       begin w_i = -c1; w_q = -s1; end
        default: begin w_i = -s1; w_q = c1;  end
      endcase
      make_full[m] = {w_i, TW'(w_i + w_q), TW'(w_q - w_i)};
    end
  endfunction

  localparam table_t  TABLE        = make_table();
  localparam octant_t OCTANT_TABLE = make_octant();
  localparam full_t   FULL_TABLE   = make_full();

  logic in_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= in_early;

  // OUTPUT
  // Without REGISTER the output is left open, for a stage that registers its
  // input on arrival.
  logic signed [WIDTH-1:0] result_i, result_q;
  logic                    result_early;

  if (REGISTER) begin : g_register
    logic result_valid;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        result_valid <= 1'b0;
      else
        result_valid <= result_early;

    always_ff @(posedge clk) begin
      out_i <= result_i;
      out_q <= result_q;
    end

    assign out_early = result_valid;
  end else begin : g_open
    assign out_i     = result_i;
    assign out_q     = result_q;
    assign out_early = result_early;
  end

  generate
    if (SIZE > 8) begin : g_rom
      // TWIDDLE PREFETCH
      // The table pipeline runs four samples ahead of the product (one for a
      // full table) and moves only when a sample is taken, so no data delay
      // line is needed. The first quarter of every block has exponent 0,
      // which lets every register of the pipeline start from W^0 at reset.
      localparam bit FULL  = SIZE <= 32;
      localparam int AHEAD = FULL ? 1 : 4;

      logic                advance;
      logic [LOG2SIZE-1:0] pos;
      logic [LOG2SIZE-1:0] exponent;             // of the sample AHEAD places on
      logic [1:0]          step;

      assign step = {pos[LOG2SIZE-2], pos[LOG2SIZE-1]};

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          pos      <= LOG2SIZE'(AHEAD);
          exponent <= '0;
        end else if (advance) begin
          pos <= pos + 1'b1;
          if (pos[LOG2SIZE-3:0] == '1)
            exponent <= '0;
          else
            exponent <= exponent + LOG2SIZE'(step);
        end
      end

      logic signed [TW-1:0] w_real, w_sum, w_diff; // w_i, w_i + w_q, w_q - w_i

      if (FULL) begin : g_full
        (* rom_style = "logic" *) logic [3*TW-1:0] rom [SIZE];
        initial for (int m = 0; m < SIZE; m++) rom[m] = FULL_TABLE[m];

        always_ff @(posedge clk or posedge rst) begin
          if (rst)
            {w_real, w_sum, w_diff} <= FULL_TABLE[0];
          else if (advance)
            {w_real, w_sum, w_diff} <= rom[exponent];
        end
      end else begin : g_quarter
        logic [2*TW-1:0] rom_data_d;
        logic            mirror2;
        logic [1:0]      quadrant1, quadrant2;

        if (QUARTER >= 512) begin : g_block
          // The table is read into a second register because block RAM
          // clock-to-out leaves no time for the quadrant negation.
          (* rom_style = "block" *) logic [2*TW-1:0] rom [QUARTER];
          initial for (int r = 0; r < QUARTER; r++) rom[r] = TABLE[r];

          logic [2*TW-1:0] rom_data;

          always_ff @(posedge clk or posedge rst) begin
            if (rst)
              rom_data <= '0;
            else if (advance)
              rom_data <= rom[exponent[LOG2SIZE-3:0]];
          end

          always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
              quadrant1  <= '0;
              quadrant2  <= '0;
              rom_data_d <= FLIP;
            end else if (advance) begin
              quadrant1  <= exponent[LOG2SIZE-1:LOG2SIZE-2];
              quadrant2  <= quadrant1;
              rom_data_d <= rom_data ^ FLIP;
            end
          end

          assign mirror2 = 1'b0;
        end else begin : g_logic
          // cos r = -s(QUARTER - r) and -sin r = -c(QUARTER - r) above the octant
          (* rom_style = "logic" *) logic [2*TW-1:0] rom [OCTANT+1];
          initial for (int r = 0; r <= OCTANT; r++) rom[r] = OCTANT_TABLE[r];

          logic [LOG2SIZE-3:0] index, address;
          logic                mirror1;

          assign index = exponent[LOG2SIZE-3:0];

          always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
              mirror1    <= 1'b0;
              address    <= '0;
              quadrant1  <= '0;
              mirror2    <= 1'b0;
              quadrant2  <= '0;
              rom_data_d <= OCTANT_TABLE[0];
            end else if (advance) begin
              mirror1    <= index > (LOG2SIZE-2)'(OCTANT);
              address    <= (index > (LOG2SIZE-2)'(OCTANT)) ? (LOG2SIZE-2)'(QUARTER - int'(index)) : index;
              quadrant1  <= exponent[LOG2SIZE-1:LOG2SIZE-2];
              mirror2    <= mirror1;
              quadrant2  <= quadrant1;
              rom_data_d <= rom[address];
            end
          end
        end

        // mirror, then (-j)^quadrant on the table value
        logic signed [TW-1:0] c1, s1;
        logic signed [TW-1:0] w_i, w_q;             // W = w_i + j w_q, one sample ahead

        assign c1 = rom_data_d[2*TW-1:TW];
        assign s1 = rom_data_d[TW-1:0];

        always_ff @(posedge clk or posedge rst) begin
          if (rst) begin
            w_i    <= TW'(1 << FRAC);
            w_q    <= '0;
            w_real <= TW'(1 << FRAC);
            w_sum  <= TW'(1 << FRAC);
            w_diff <= -TW'(1 << FRAC);
          end else if (advance) begin
            case ({mirror2, quadrant2})
              3'b000:  begin w_i <= c1;  w_q <= s1;  end
              3'b001:  begin w_i <= s1;  w_q <= -c1; end
              3'b010:  begin w_i <= -c1; w_q <= -s1; end
              3'b011:  begin w_i <= -s1; w_q <= c1;  end
              3'b100:  begin w_i <= -s1; w_q <= -c1; end
              3'b101:  begin w_i <= -c1; w_q <= s1;  end
              3'b110:  begin w_i <= s1;  w_q <= c1;  end
              default: begin w_i <= c1;  w_q <= -s1; end
            endcase
            w_real <= w_i;
            w_sum  <= w_i + w_q;
            w_diff <= w_q - w_i;
          end
        end
      end

      // COMPLEX PRODUCT
      // Three products: re = w_i (a + b) - b (w_i + w_q) and
      // im = w_i (a + b) + a (w_q - w_i). At 18 bits the sum a + b takes 19,
      // so its low bit is dropped ahead of the multiplier and w_i is added
      // back with the rounding half wherever that bit was set. The result is
      // exact.
      localparam bit WIDE = WIDTH + 1 > TW;
      localparam int PW   = WIDTH + TW + 1;

      logic                    valid1, valid2;
      logic signed [WIDTH-1:0] a1, b1;
      logic signed [WIDTH:0]   sum1;
      logic signed [WIDTH+TW-1:0] k1, k2, k3;
      logic signed [TW-1:0]    odd2;
      logic signed [TW:0]      bias3;
      logic signed [PW-1:0]    re3, im3;

      assign advance = valid1;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          valid1 <= 1'b0;
          valid2 <= 1'b0;
        end else begin
          valid1 <= in_valid;
          valid2 <= valid1;
        end
      end

      always_ff @(posedge clk) begin
        a1   <= in_i;
        b1   <= in_q;
        sum1 <= (WIDTH+1)'(in_i) + (WIDTH+1)'(in_q);

        k2 <= a1 * w_diff;
        k3 <= b1 * w_sum;
        if (WIDE) begin
          k1   <= w_real * $signed(sum1[WIDTH:1]);
          odd2 <= sum1[0] ? w_real : '0;
        end else begin
          k1   <= w_real * sum1;
          odd2 <= '0;
        end

        if (WIDE) begin
          re3 <= (PW'(k1) <<< 1) - PW'(k3);
          im3 <= (PW'(k1) <<< 1) + PW'(k2);
        end else begin
          re3 <= PW'(k1) - PW'(k3);
          im3 <= PW'(k1) + PW'(k2);
        end
        bias3 <= (TW+1)'(odd2) + (TW+1)'(1 << (FRAC - 1));
      end

      assign result_early = valid2;
      assign result_i     = clamp(RW'((re3 + PW'(bias3)) >>> FRAC));
      assign result_q     = clamp(RW'((im3 + PW'(bias3)) >>> FRAC));
    end else begin : g_const
      // W8 BY SHIFT AND ADD
      // W8^2 and W8^3 are -j times W8^0 and W8^1, so the sample is rotated
      // first and only W8^1 = (1 - j) / sqrt 2 needs a product. The products
      // use 46341 = round(2^16 / sqrt 2), the value the table would hold, so
      // this path matches a table multiply bit for bit.
      localparam int UW = WIDTH + 2;

      logic [LOG2SIZE-1:0] pos;
      logic [LOG2SIZE-1:0] exponent;
      logic [1:0]          step;

      assign step = {pos[LOG2SIZE-2], pos[LOG2SIZE-1]};

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          pos      <= '0;
          exponent <= '0;
        end else if (in_valid) begin
          pos <= pos + 1'b1;
          if (pos[LOG2SIZE-3:0] == '1)
            exponent <= '0;
          else
            exponent <= exponent + LOG2SIZE'(step);
        end
      end

      logic                     product1, product2;
      logic signed [WIDTH:0]    r1_i, r1_q;
      logic signed [UW-1:0]     sum2, diff2;
      logic signed [UW+2:0]     five_s, five_d;
      logic signed [UW+3:0]     eleven_s, eleven_d;
      logic signed [WIDTH+TW:0] scaled_s, scaled_d;
      logic signed [RW-1:0]     rounded_s, rounded_d;
      logic [3:0]               valid_pipe;

      // 46341 u = 11 u 2^12 + 5 u 2^8 + 5 u, with the zero low bits left out of the adders
      function automatic logic signed [WIDTH+TW:0] combine(input logic signed [UW+3:0] eleven,
                                                          input logic signed [UW+2:0] five);
        logic signed [UW+2:0]  low_high;
        logic signed [UW+10:0] low;
        logic signed [UW+3:0]  high;
        low_high = five + (five >>> 8);
        low      = {low_high, five[7:0]};
        high     = eleven + (UW+4)'(low >>> 12);
        return (WIDTH+TW+1)'($signed({high, low[11:0]}));
      endfunction

      // PASS-THROUGH IN THE PRODUCT PATH
      // A sample without a product goes through the same registers as
      // 65536 u = 16 u 2^12, and rounds back to u exactly, so no delay line
      // runs beside the product.
      always_ff @(posedge clk) begin
        product1 <= exponent[0];
        r1_i     <= exponent[1] ? (WIDTH+1)'(in_q) : (WIDTH+1)'(in_i);
        r1_q     <= exponent[1] ? -(WIDTH+1)'(in_i) : (WIDTH+1)'(in_q);

        product2 <= product1;
        sum2     <= UW'(r1_i) + (product1 ? UW'(r1_q) : '0);
        diff2    <= UW'(r1_q) - (product1 ? UW'(r1_i) : '0);

        if (product2) begin
          five_s   <= ((UW+3)'(sum2) <<< 2) + (UW+3)'(sum2);
          five_d   <= ((UW+3)'(diff2) <<< 2) + (UW+3)'(diff2);
          eleven_s <= ((UW+4)'(sum2) <<< 3) + ((UW+4)'(sum2) <<< 1) + (UW+4)'(sum2);
          eleven_d <= ((UW+4)'(diff2) <<< 3) + ((UW+4)'(diff2) <<< 1) + (UW+4)'(diff2);
        end else begin
          five_s   <= '0;
          five_d   <= '0;
          eleven_s <= (UW+4)'(sum2) <<< 4;
          eleven_d <= (UW+4)'(diff2) <<< 4;
        end

        scaled_s <= combine(eleven_s, five_s);
        scaled_d <= combine(eleven_d, five_d);

        rounded_s <= round_half_up(scaled_s);
        rounded_d <= round_half_up(scaled_d);
      end

      assign result_i = clamp(rounded_s);
      assign result_q = clamp(rounded_d);

      always_ff @(posedge clk or posedge rst)
        if (rst)
          valid_pipe <= '0;
        else
          valid_pipe <= {valid_pipe[2:0], in_valid};

      assign result_early = valid_pipe[3];
    end
  endgenerate

endmodule
