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
  // Entries are round(65536 cos) and round(-65536 sin). The 2,048-point
  // block RAM table and the 128-point logic table hold a quarter wave, the
  // 512-point block RAM table every exponent.
  typedef logic [2*TW-1:0] table_t [QUARTER];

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

  // The 32-point table holds every exponent as the three values the product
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

  // The 512-point table holds w_i and w_q - w_i of every exponent, XORed
  // with the W^0 word so that W^0 reads as zero, as in the quarter table.
  typedef logic [2*TW-1:0] whole_t [SIZE];

  localparam logic [2*TW-1:0] ORIGIN = {TW'(1 << FRAC), -TW'(1 << FRAC)};

  function automatic whole_t make_whole();
    full_t                full;
    logic signed [TW-1:0] w_i, w_sum, w_diff;
    full = make_full();
    for (int m = 0; m < SIZE; m++) begin
      {w_i, w_sum, w_diff} = full[m];
      make_whole[m] = {w_i, w_diff} ^ ORIGIN;
    end
  endfunction

  localparam table_t  TABLE        = make_table();
  localparam full_t   FULL_TABLE   = make_full();
  localparam whole_t  WHOLE_TABLE  = make_whole();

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
      // The table pipeline runs four samples ahead of the product (three for
      // the 512-point table, one for the 32-point table) and moves only when
      // a sample is taken, so no data delay line is needed. The first quarter
      // of every block has exponent 0, which lets every register of the
      // pipeline start from W^0 at reset. Its last register feeds the
      // multipliers and is loaded from the table value one step before it.
      localparam bit FULL  = SIZE <= 32;
      localparam bit WHOLE = SIZE == 512;
      localparam int AHEAD = FULL ? 1 : WHOLE ? 3 : 4;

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

      logic signed [TW-1:0] w_real, w_sum, w_diff; // w_i, w_i + w_q, w_q - w_i of the next sample
      logic signed [TW-1:0] m_real, m_sum, m_diff; // the same, at the multipliers

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          m_real <= TW'(1 << FRAC);
          m_sum  <= TW'(1 << FRAC);
          m_diff <= -TW'(1 << FRAC);
        end else if (advance) begin
          m_real <= w_real;
          m_sum  <= w_sum;
          m_diff <= w_diff;
        end
      end

      if (FULL) begin : g_full
        (* rom_style = "logic" *) logic [3*TW-1:0] rom [SIZE];
        initial for (int m = 0; m < SIZE; m++) rom[m] = FULL_TABLE[m];

        assign {w_real, w_sum, w_diff} = rom[exponent];
      end else if (WHOLE) begin : g_whole
        // The table is read into a second register because block RAM
        // clock-to-out leaves no time for the adder.
        (* rom_style = "block" *) logic [2*TW-1:0] rom [SIZE];
        initial for (int m = 0; m < SIZE; m++) rom[m] = WHOLE_TABLE[m];

        logic [2*TW-1:0]      rom_data, rom_data_d;
        logic signed [TW-1:0] w_i, w_q_i;           // w_i and w_q - w_i

        always_ff @(posedge clk or posedge rst) begin
          if (rst)
            rom_data <= '0;
          else if (advance)
            rom_data <= rom[exponent];
        end

        assign {w_i, w_q_i} = rom_data_d;

        always_ff @(posedge clk or posedge rst) begin
          if (rst)
            rom_data_d <= ORIGIN;
          else if (advance)
            rom_data_d <= rom_data ^ ORIGIN;
        end

        assign w_real = w_i;
        assign w_sum  = (w_i <<< 1) + w_q_i;
        assign w_diff = w_q_i;
      end else begin : g_quarter
        logic [2*TW-1:0] rom_data_d;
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
        end else begin : g_logic
          (* rom_style = "logic" *) logic [2*TW-1:0] rom [QUARTER];
          initial for (int r = 0; r < QUARTER; r++) rom[r] = TABLE[r] ^ FLIP;

          logic [LOG2SIZE-3:0] address;

          always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
              address    <= '0;
              quadrant1  <= '0;
              quadrant2  <= '0;
              rom_data_d <= TABLE[0] ^ FLIP;
            end else if (advance) begin
              address    <= exponent[LOG2SIZE-3:0];
              quadrant1  <= exponent[LOG2SIZE-1:LOG2SIZE-2];
              quadrant2  <= quadrant1;
              rom_data_d <= rom[address];
            end
          end
        end

        // (-j)^quadrant on the table value
        logic signed [TW-1:0] c1, s1;
        logic signed [TW-1:0] w_i, w_q;             // W = w_i + j w_q, one sample ahead

        assign c1 = rom_data_d[2*TW-1:TW];
        assign s1 = rom_data_d[TW-1:0];

        // The exponent n3 (k1 + 2 k2) stays below 3 QUARTER, so quadrant 3
        // never occurs.
        always_ff @(posedge clk or posedge rst) begin
          if (rst) begin
            w_i <= TW'(1 << FRAC);
            w_q <= '0;
          end else if (advance) begin
            case (quadrant2)
              2'd0:    begin w_i <= c1;  w_q <= s1;  end
              2'd1:    begin w_i <= s1;  w_q <= -c1; end
              default: begin w_i <= -c1; w_q <= -s1; end
            endcase
          end
        end

        assign w_real = w_i;
        assign w_sum  = w_i + w_q;
        assign w_diff = w_q - w_i;
      end

      // COMPLEX PRODUCT
      // Three products: re = w_i (a + b) - b (w_i + w_q) and
      // im = w_i (a + b) + a (w_q - w_i). The rounding half is added to the
      // shared term w_i (a + b) on a cycle of its own, so each part takes a
      // single adder after it. At 18 bits the sum a + b takes 19, so its low
      // bit is dropped ahead of the multiplier and w_i is added back wherever
      // that bit was set. The result is exact. Both parts stay below
      // 2^(WIDTH + 16) in magnitude, because |w_i| + |w_q| < 2^17, so they
      // are formed in WIDTH + 17 bits.
      localparam bit WIDE = WIDTH + 1 > TW;
      localparam int PW   = WIDTH + TW - 1;

      logic                       valid1, valid2;
      logic signed [WIDTH-1:0]    a1, b1;
      logic signed [WIDTH:0]      sum1;
      logic signed [WIDTH+TW-1:0] k1, k2, k3;
      logic signed [TW:0]         bias2;         // rounding half, plus w_i for an odd a + b
      logic signed [PW-1:0]       shared3, k2_3, k3_3, re, im;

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
      end

      // The product registers are those of the MULT18X18D, and the operand
      // registers stay in the fabric. The twiddle registers reset to W^0,
      // which the cell cannot do, and nextpnr times a cell with one registered
      // operand as if it had none.
      dsp_mult #(.A_WIDTH(WIDTH), .P_WIDTH(WIDTH + TW), .REGISTER_A(1'b0), .REGISTER_B(1'b0)) mult_k2 (
        .clk, .enable(1'b1), .a(a1), .b(m_diff), .p(k2)
      );

      dsp_mult #(.A_WIDTH(WIDTH), .P_WIDTH(WIDTH + TW), .REGISTER_A(1'b0), .REGISTER_B(1'b0)) mult_k3 (
        .clk, .enable(1'b1), .a(b1), .b(m_sum), .p(k3)
      );

      // w_i plus the rounding half is formed a sample ahead from a register
      // of its own, which keeps the multiplier input register free to sit
      // next to the multiplier.
      if (WIDE) begin : g_odd
        logic signed [TW:0] m_bias;

        always_ff @(posedge clk or posedge rst)
          if (rst)
            m_bias <= (TW+1)'((1 << FRAC) + (1 << (FRAC - 1)));
          else if (advance)
            m_bias <= (TW+1)'(w_real) + (TW+1)'(1 << (FRAC - 1));

        dsp_mult #(.A_WIDTH(WIDTH), .P_WIDTH(WIDTH + TW), .REGISTER_A(1'b0), .REGISTER_B(1'b0)) mult_k1 (
          .clk, .enable(1'b1), .a($signed(sum1[WIDTH:1])), .b(m_real), .p(k1)
        );

        always_ff @(posedge clk)
          bias2 <= sum1[0] ? m_bias : (TW+1)'(1 << (FRAC - 1));
      end else begin : g_even
        dsp_mult #(.A_WIDTH(WIDTH + 1), .P_WIDTH(WIDTH + TW), .REGISTER_A(1'b0), .REGISTER_B(1'b0)) mult_k1 (
          .clk, .enable(1'b1), .a(sum1), .b(m_real), .p(k1)
        );

        assign bias2 = (TW+1)'(1 << (FRAC - 1));
      end

      always_ff @(posedge clk) begin
        shared3 <= (WIDE ? PW'(k1) <<< 1 : PW'(k1)) + PW'(bias2);
        k2_3    <= PW'(k2);
        k3_3    <= PW'(k3);
      end

      assign re = shared3 - k3_3;
      assign im = shared3 + k2_3;

      assign result_early = valid2;
      assign result_i     = clamp(RW'(re >>> FRAC));
      assign result_q     = clamp(RW'(im >>> FRAC));
    end else begin : g_const
      // W8 BY SHIFT AND ADD
      // W8^2 and W8^3 are -j times W8^0 and W8^1, so the sample is rotated
      // first and only W8^1 = (1 - j) / sqrt 2 needs a product. The products
      // use 46341 = round(2^16 / sqrt 2), the value the table would hold, so
      // this path matches a table multiply bit for bit.
      localparam int UW = WIDTH + 2;

      // The exponent is n3 (k1 + 2 k2) with a single bit n3.
      logic [LOG2SIZE-1:0] pos;
      logic [1:0]          exponent;

      always_ff @(posedge clk or posedge rst)
        if (rst)
          pos <= '0;
        else if (in_valid)
          pos <= pos + 1'b1;

      assign exponent = pos[0] ? {pos[1], pos[2]} : 2'b00;

      logic                  product1;
      logic signed [WIDTH:0] r1_i, r1_q, r1_i_p, r1_q_p; // _p copies are zero without a product
      logic signed [UW-1:0]  sum2, diff2, sum2_p, diff2_p;
      logic signed [UW+2:0]  five_s, five_d;
      logic signed [UW+3:0]  eleven_s, eleven_d;
      logic signed [UW+3:0]  scaled_s, scaled_d;
      logic [2:0]            valid_pipe;
      logic signed [WIDTH:0] turned_i, turned_q;
      logic signed [UW-1:0]  sum1, diff1;
      logic signed [UW+2:0]  five1_s, five1_d;

      // (11 u + 1/2) or (16 u + 1/2) in units of 2^-4, from 5 u or 0
      function automatic logic signed [UW+3:0] eleven_term(input logic signed [UW-1:0] u,
                                                          input logic signed [UW+2:0] five);
        return $signed({u, 4'b1000}) - (UW+4)'(five);
      endfunction

      // 46341 u + 2^15 = (11 u + 1/2) 2^12 + 5 u 2^8 + 5 u, taken by 2^12.
      // The low bits of 5 u 2^8 + 5 u are dropped, which cannot change the
      // rounded result.
      function automatic logic signed [UW+3:0] combine(input logic signed [UW+3:0] eleven,
                                                      input logic signed [UW+2:0] five);
        logic signed [UW+2:0] low;
        low = five + (five >>> 8);
        return eleven + (UW+4)'(low >>> 4);
      endfunction

      // PASS-THROUGH IN THE PRODUCT PATH
      // A sample without a product goes through the same registers as
      // 65536 u = 16 u 2^12, and rounds back to u exactly, so no delay line
      // runs beside the product. The rounding half enters as the 1/2 in the
      // eleven term. The operands that only a product takes are cleared by
      // the reset of their registers.
      assign turned_i = exponent[1] ? (WIDTH+1)'(in_q) : (WIDTH+1)'(in_i);
      assign turned_q = exponent[1] ? -(WIDTH+1)'(in_i) : (WIDTH+1)'(in_q);
      assign sum1     = UW'(r1_i) + UW'(r1_q_p);
      assign diff1    = UW'(r1_q) - UW'(r1_i_p);
      assign five1_s  = ((UW+3)'(sum2_p) <<< 2) + (UW+3)'(sum2_p);
      assign five1_d  = ((UW+3)'(diff2_p) <<< 2) + (UW+3)'(diff2_p);

      always_ff @(posedge clk) begin
        product1 <= exponent[0];
        r1_i     <= turned_i;
        r1_q     <= turned_q;
        r1_i_p   <= exponent[0] ? turned_i : '0;
        r1_q_p   <= exponent[0] ? turned_q : '0;

        sum2     <= sum1;
        diff2    <= diff1;
        sum2_p   <= product1 ? sum1 : '0;
        diff2_p  <= product1 ? diff1 : '0;

        five_s   <= five1_s;
        five_d   <= five1_d;
        eleven_s <= eleven_term(sum2, five1_s);
        eleven_d <= eleven_term(diff2, five1_d);

        scaled_s <= combine(eleven_s, five_s);
        scaled_d <= combine(eleven_d, five_d);
      end

      assign result_i = clamp(RW'(scaled_s >>> 4));
      assign result_q = clamp(RW'(scaled_d >>> 4));

      always_ff @(posedge clk or posedge rst)
        if (rst)
          valid_pipe <= '0;
        else
          valid_pipe <= {valid_pipe[1:0], in_valid};

      assign result_early = valid_pipe[2];
    end
  endgenerate

endmodule
