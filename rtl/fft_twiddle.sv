// Twiddle multiplier that closes a radix-2^2 stage pair.
module fft_twiddle #(
  parameter int SIZE  = 2048,                 // block size N' of the stage pair
  parameter int WIDTH = 18,
  parameter bit SATURATE = 1'b1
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

  function automatic logic signed [WIDTH-1:0] round_sat(input logic signed [WIDTH+TW:0] x);
    return clamp(round_half_up(x));
  endfunction

  // TABLES
  // Entries are round(65536 cos) and round(-65536 sin). The block RAM table
  // holds a quarter wave, the logic tables only the first octant and its end
  // point, and the rest of the quarter is read mirrored.
  localparam int OCTANT = QUARTER / 2;

  typedef logic [2*TW-1:0] table_t [QUARTER];
  typedef logic [2*TW-1:0] octant_t [OCTANT+1];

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
      make_table[r] = entry(r);
  endfunction

  function automatic octant_t make_octant();
    for (int r = 0; r <= OCTANT; r++)
      make_octant[r] = entry(r);
  endfunction

  localparam table_t  TABLE        = make_table();
  localparam octant_t OCTANT_TABLE = make_octant();

  // EXPONENT OF THE CURRENT POSITION
  // The exponent is n3 * (k1 + 2 k2), kept as a running sum over n3.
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

  generate
    if (SIZE > 8) begin : g_rom
      logic [2*TW-1:0]         rom_data_d;
      logic                    mirror2;
      logic [1:0]              quadrant1, quadrant2;
      logic signed [WIDTH-1:0] d3_i, d3_q;
      logic signed [TW-1:0]    c1, s1;
      logic signed [TW-1:0]    w_i, w_q;
      logic signed [WIDTH-1:0] d1_i, d1_q, d2_i, d2_q;
      logic signed [WIDTH+TW-1:0] p_ii, p_qq, p_iq, p_qi;
      logic signed [WIDTH+TW:0]   sum_i, sum_q;
      logic [4:0]              valid_pipe;

      if (QUARTER >= 512) begin : g_block
        // The table is read into a second register because block RAM
        // clock-to-out leaves no time for the quadrant negation.
        (* rom_style = "block" *) logic [2*TW-1:0] rom [QUARTER];
        initial for (int r = 0; r < QUARTER; r++) rom[r] = TABLE[r];

        logic [2*TW-1:0] rom_data;

        always_ff @(posedge clk) begin
          rom_data   <= rom[exponent[LOG2SIZE-3:0]];
          rom_data_d <= rom_data;
          mirror2    <= 1'b0;
        end
      end else begin : g_logic
        // cos r = -s(QUARTER - r) and -sin r = -c(QUARTER - r) above the octant
        (* rom_style = "logic" *) logic [2*TW-1:0] rom [OCTANT+1];
        initial for (int r = 0; r <= OCTANT; r++) rom[r] = OCTANT_TABLE[r];

        logic [LOG2SIZE-3:0] index, address;
        logic                mirror1;

        assign index = exponent[LOG2SIZE-3:0];

        always_ff @(posedge clk) begin
          mirror1    <= index > (LOG2SIZE-2)'(OCTANT);
          address    <= (index > (LOG2SIZE-2)'(OCTANT)) ? (LOG2SIZE-2)'(QUARTER - int'(index)) : index;
          rom_data_d <= rom[address];
          mirror2    <= mirror1;
        end
      end

      assign c1 = rom_data_d[2*TW-1:TW];
      assign s1 = rom_data_d[TW-1:0];

      always_ff @(posedge clk) begin
        quadrant1 <= exponent[LOG2SIZE-1:LOG2SIZE-2];
        quadrant2 <= quadrant1;
        d1_i <= in_i;
        d1_q <= in_q;
        d2_i <= d1_i;
        d2_q <= d1_q;
        d3_i <= d2_i;
        d3_q <= d2_q;

        // mirror, then (-j)^quadrant on the table value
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

        p_ii <= d3_i * w_i;
        p_qq <= d3_q * w_q;
        p_iq <= d3_i * w_q;
        p_qi <= d3_q * w_i;

        sum_i <= (WIDTH+TW+1)'(p_ii) - (WIDTH+TW+1)'(p_qq);
        sum_q <= (WIDTH+TW+1)'(p_iq) + (WIDTH+TW+1)'(p_qi);

        out_i <= round_sat(sum_i);
        out_q <= round_sat(sum_q);
      end

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          valid_pipe <= '0;
          out_valid  <= 1'b0;
        end else begin
          valid_pipe <= {valid_pipe[3:0], in_valid};
          out_valid  <= valid_pipe[4];
        end
      end
    end else begin : g_const
      // W8 BY SHIFT AND ADD
      // W8^2 and W8^3 are -j times W8^0 and W8^1, so the sample is rotated
      // first and only W8^1 = (1 - j) / sqrt 2 needs a product. The products
      // use 46341 = round(2^16 / sqrt 2), the value the table would hold, so
      // this path matches a table multiply bit for bit.
      localparam int UW = WIDTH + 2;

      logic                     product1, product2, product3, product4, product5;
      logic signed [WIDTH:0]    r1_i, r1_q, r2_i, r2_q, r3_i, r3_q, r4_i, r4_q, r5_i, r5_q;
      logic signed [UW-1:0]     sum2, diff2;
      logic signed [UW+2:0]     five_s, five_d;
      logic signed [UW+3:0]     eleven_s, eleven_d;
      logic signed [WIDTH+TW:0] scaled_s, scaled_d;
      logic signed [RW-1:0]     rounded_s, rounded_d;
      logic [4:0]               valid_pipe;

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

      function automatic logic signed [WIDTH-1:0] clamp_wide(input logic signed [WIDTH:0] x);
        if (SATURATE && x[WIDTH] != x[WIDTH-1])
          return x[WIDTH] ? MIN : MAX;
        return x[WIDTH-1:0];
      endfunction

      always_ff @(posedge clk) begin
        product1 <= exponent[0];
        r1_i     <= exponent[1] ? (WIDTH+1)'(in_q) : (WIDTH+1)'(in_i);
        r1_q     <= exponent[1] ? -(WIDTH+1)'(in_i) : (WIDTH+1)'(in_q);

        product2 <= product1;
        r2_i     <= r1_i;
        r2_q     <= r1_q;
        sum2     <= UW'(r1_i) + UW'(r1_q);
        diff2    <= UW'(r1_q) - UW'(r1_i);

        product3 <= product2;
        r3_i     <= r2_i;
        r3_q     <= r2_q;
        five_s   <= ((UW+3)'(sum2) <<< 2) + (UW+3)'(sum2);
        five_d   <= ((UW+3)'(diff2) <<< 2) + (UW+3)'(diff2);
        eleven_s <= ((UW+4)'(sum2) <<< 3) + ((UW+4)'(sum2) <<< 1) + (UW+4)'(sum2);
        eleven_d <= ((UW+4)'(diff2) <<< 3) + ((UW+4)'(diff2) <<< 1) + (UW+4)'(diff2);

        product4 <= product3;
        r4_i     <= r3_i;
        r4_q     <= r3_q;
        scaled_s <= combine(eleven_s, five_s);
        scaled_d <= combine(eleven_d, five_d);

        product5  <= product4;
        r5_i      <= r4_i;
        r5_q      <= r4_q;
        rounded_s <= round_half_up(scaled_s);
        rounded_d <= round_half_up(scaled_d);

        if (product5) begin
          out_i <= clamp(rounded_s);
          out_q <= clamp(rounded_d);
        end else begin
          out_i <= clamp_wide(r5_i);
          out_q <= clamp_wide(r5_q);
        end
      end

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          valid_pipe <= '0;
          out_valid  <= 1'b0;
        end else begin
          valid_pipe <= {valid_pipe[3:0], in_valid};
          out_valid  <= valid_pipe[4];
        end
      end
    end
  endgenerate

endmodule
