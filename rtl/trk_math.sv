// Rounding, saturation and size helpers of the tracking unit's datapath.
package trk_math;

  // ROUNDING HELPERS
  // a value fits N bits when its bits from N - 1 up are all equal
  function automatic logic signed [17:0] sat18(input logic signed [47:0] x);
    if (&x[47:17] || ~|x[47:17]) return x[17:0];
    return x[47] ? -18'sd131072 : 18'sd131071;
  endfunction

  function automatic logic signed [17:0] sym18(input logic signed [47:0] x);
    if ((&x[47:17] && |x[16:0]) || ~|x[47:17]) return x[17:0];
    return x[47] ? -18'sd131071 : 18'sd131071;
  endfunction

  function automatic logic signed [12:0] sat13(input logic signed [47:0] x);
    if (&x[47:12] || ~|x[47:12]) return x[12:0];
    return x[47] ? -13'sd4096 : 13'sd4095;
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [47:0] x);
    if (&x[47:11] || ~|x[47:11]) return x[11:0];
    return x[47] ? -12'sd2048 : 12'sd2047;
  endfunction

  // round half up by 2^shift and saturate, with a short increment in place of a wide adder
  function automatic logic signed [17:0] round_sat18(input logic signed [47:0] x, input int shift);
    logic signed [47:0] high;
    high = x >>> shift;
    if (!(&high[47:17] || ~|high[47:17])) return high[47] ? -18'sd131072 : 18'sd131071;
    if (high[17:0] == 18'h1ffff) return 18'sd131071;
    return high[17:0] + 18'(x[shift - 1]);
  endfunction

  function automatic logic signed [12:0] round_sat13(input logic signed [47:0] x);
    logic signed [47:0] high;
    high = x >>> 1;
    if (!(&high[47:12] || ~|high[47:12])) return high[47] ? -13'sd4096 : 13'sd4095;
    if (high[12:0] == 13'h0fff) return 13'sd4095;
    return high[12:0] + 13'(x[0]);
  endfunction

  // x or -x on one carry chain, the carry-in riding on an extra low bit
  function automatic logic signed [17:0] negate_if(input logic signed [17:0] x, input logic negate);
    logic [18:0] t;
    t = {x ^ {18{negate}}, 1'b1} + 19'(negate);
    return t[18:1];
  endfunction

  // SIZES
  function automatic logic [3:0] byte_bits(input logic [7:0] v);
    logic [3:0] n;
    n = 0;
    for (int b = 0; b < 8; b++)
      if (v[b]) n = 4'(b + 1);
    return n;
  endfunction

  function automatic logic [47:0] magnitude(input logic signed [47:0] x);
    return x[47] ? ~x : x;
  endfunction

endpackage
