// FP32 reference arithmetic for the unit tests, integers only
package fp_reference;

  typedef logic signed [127:0] wide_t;
  typedef logic signed [383:0] huge_t;

  function automatic int top_bit(input logic [383:0] value);
    top_bit = -1;
    for (int i = 0; i < 384; i++) begin
      if (value[i]) begin
        top_bit = i;
      end
    end
  endfunction

  // (m + f) * 2^e rounded to nearest even, 0 < f < 1 when sticky is set
  function automatic logic [31:0] fp_round(input logic sign, input logic [383:0] m, input int e, input logic sticky);
    int          p;
    int          k;
    logic [383:0] kept;
    logic [383:0] rest;
    logic [383:0] half;
    logic        up;
    if (m == '0) begin
      return 32'd0;
    end
    p = top_bit(m);
    k = p - 23;
    if (k > 0) begin
      kept = m >> k;
      rest = m & ((384'd1 << k) - 384'd1);
      half = 384'd1 << (k - 1);
      up   = (rest > half) || ((rest == half) && (sticky || kept[0]));
    end else begin
      kept = m << (-k);
      up   = 1'b0;
    end
    kept = kept + 384'(up);
    if (kept[24]) begin
      kept = kept >> 1;
      p    = p + 1;
    end
    return {sign, 8'(127 + p + e), kept[22:0]};
  endfunction

  function automatic logic [31:0] fp_of_int(input wide_t value);
    logic [383:0] magnitude;
    magnitude = (value < 0) ? 384'(-value) : 384'(value);
    return fp_round(value < 0, magnitude, 0, 1'b0);
  endfunction

  function automatic logic [23:0] significand(input logic [31:0] value);
    return (value[30:23] == 8'd0) ? 24'd0 : {1'b1, value[22:0]};
  endfunction

  function automatic logic [31:0] fp_times(input logic [31:0] a, input logic [31:0] b);
    logic [383:0] product;
    if ((a[30:23] == 8'd0) || (b[30:23] == 8'd0)) begin
      return 32'd0;
    end
    product = 384'(significand(a)) * 384'(significand(b));
    return fp_round(a[31] ^ b[31], product, int'(a[30:23]) + int'(b[30:23]) - 300, 1'b0);
  endfunction

  function automatic logic [31:0] fp_plus(input logic [31:0] a, input logic [31:0] b);
    int    low;
    huge_t sum;
    huge_t term_a;
    huge_t term_b;
    if (a[30:23] == 8'd0 && b[30:23] == 8'd0) begin
      return 32'd0;
    end
    if (a[30:23] == 8'd0) begin
      return b;
    end
    if (b[30:23] == 8'd0) begin
      return a;
    end
    low    = (a[30:23] < b[30:23]) ? int'(a[30:23]) : int'(b[30:23]);
    term_a = huge_t'(significand(a)) <<< (int'(a[30:23]) - low);
    term_b = huge_t'(significand(b)) <<< (int'(b[30:23]) - low);
    sum    = (a[31] ? -term_a : term_a) + (b[31] ? -term_b : term_b);
    if (sum == 0) begin
      return 32'd0;
    end
    return fp_round(sum < 0, (sum < 0) ? 384'(-sum) : 384'(sum), low - 150, 1'b0);
  endfunction

  function automatic logic [31:0] fp_inverse(input logic [25:0] mass);
    int              p;
    longint unsigned numerator;
    longint unsigned quotient;
    longint unsigned remainder;
    if (mass == 26'd0) begin
      return 32'd0;
    end
    p         = top_bit(384'(mass));
    numerator = 64'd1 << (p + 25);
    quotient  = numerator / 64'(mass);
    remainder = numerator % 64'(mass);
    return fp_round(1'b0, 384'(quotient), -(p + 25), remainder != 0);
  endfunction

endpackage
