// Unit testbench for the FP32 adder, multiplier, converters and reciprocal steps
module tb_fp_units;

  import fp_reference::*;

  localparam int OPERATIONS = 200000;
  localparam int DIVISIONS  = 40000;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // adder and multiplier
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_result;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_result;

  fp_add u_add (
    .stage_clk ({2{clk}}),
    .a         (add_a),
    .b         (add_b),
    .result    (add_result)
  );

  logic [12:0] mul_neg;
  logic [12:0] mul_one;
  logic [12:0] mul_two;

  fp_booth_digits #(
    .W (25)
  ) u_digits (
    .value ({2'b01, mul_a[22:0]}),
    .neg   (mul_neg),
    .one   (mul_one),
    .two   (mul_two)
  );

  // the multiplier takes the digits of -a
  fp_mul u_mul (
    .stage_clk ({2{clk}}),
    .a         (mul_a),
    .a_neg     (~mul_neg),
    .a_one     (mul_one),
    .a_two     (mul_two),
    .b         (mul_b),
    .increment (1'b0),
    .result    (mul_result)
  );

  // converters: the split form used for T and r, and the one for x0
  logic        wide_sign;
  logic [67:0] wide_size;
  logic [31:0] wide_result;
  logic        mid_sign;
  logic [46:0] mid_size;
  logic [31:0] mid_result;
  logic [20:0] point;
  logic [31:0] point_result;

  logic [3:0]  wide_bytes;
  logic [6:0]  wide_zeros;
  logic [23:0] wide_kept;
  logic        wide_up;
  logic [2:0]  mid_bytes;
  logic [5:0]  mid_zeros;
  logic [23:0] mid_kept;
  logic        mid_up;

  fp_leading_bytes #(
    .W (68)
  ) u_wide_bytes (
    .value (wide_size),
    .count (wide_bytes)
  );

  fp_normalize #(
    .W (68)
  ) u_wide_normalize (
    .value    (wide_size),
    .bytes    (wide_bytes),
    .kept     (wide_kept),
    .round_up (wide_up),
    .zeros    (wide_zeros)
  );

  fp_round u_wide_round (
    .sign     (wide_sign),
    .exponent (8'(127 + 67) - 8'(wide_zeros)),
    .kept     (wide_kept),
    .round_up (wide_up),
    .zero     (wide_bytes == 4'd9),
    .result   (wide_result)
  );

  fp_leading_bytes #(
    .W (47)
  ) u_mid_bytes (
    .value (mid_size),
    .count (mid_bytes)
  );

  fp_normalize #(
    .W (47)
  ) u_mid_normalize (
    .value    (mid_size),
    .bytes    (mid_bytes),
    .kept     (mid_kept),
    .round_up (mid_up),
    .zeros    (mid_zeros)
  );

  fp_round u_mid_round (
    .sign     (mid_sign),
    .exponent (8'(127 + 46) - 8'(mid_zeros)),
    .kept     (mid_kept),
    .round_up (mid_up),
    .zero     (mid_bytes == 3'd6),
    .result   (mid_result)
  );

  fp_from_int #(
    .W (21)
  ) u_point (
    .sign      (1'b0),
    .magnitude (point),
    .result    (point_result)
  );

  // reciprocal: six steps of four quotient bits, normalized as in the node unit
  logic [25:0] mass;
  logic [4:0]  shift;
  logic [25:0] divisor;
  logic [27:0] triple;
  logic [25:0] partial [7];
  logic [23:0] quotient;
  logic [31:0] inverse;

  always_comb begin
    shift = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (mass[i]) begin
        shift = 5'(25 - i);
      end
    end
  end

  assign divisor    = mass << shift;
  assign triple     = (28'(mass) + 28'({mass, 1'b0})) << shift;
  assign partial[0] = 26'((27'd0 - 27'(mass)) << shift);

  for (genvar s = 0; s < 6; s++) begin : g_step
    fp_recip_step u_step (
      .partial      (partial[s]),
      .divisor      (divisor),
      .triple       (triple),
      .partial_next (partial[s+1]),
      .digits       (quotient[23-4*s -: 4])
    );
  end

  // bit 0 is the rounding bit, which carries into the exponent for 2^k
  assign inverse = (mass == 26'd0) ? 32'd0 : {1'b0, 8'd101 + 8'(shift), quotient[23:1]} + 32'(quotient[0]);

  function automatic logic [31:0] random_float(input int low, input int high);
    logic [31:0] value;
    int          pick;
    pick  = $urandom_range(19, 0);
    value = {1'($urandom), 8'($urandom_range(high, low)), 23'($urandom)};
    case (pick)
      0: value[30:0] = '0;
      1: value[22:0] = '0;
      2: value[22:0] = '1;
      3: value[22:0] = 23'(1) << $urandom_range(22, 0);
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] partner(input logic [31:0] first);
    logic [31:0] value;
    int          pick;
    int          exponent;
    pick  = $urandom_range(9, 0);
    value = random_float(90, 160);
    exponent = int'(first[30:23]) + $urandom_range(30, 0) - 15;
    if (first[30:23] != 8'd0 && exponent > 0 && exponent < 255) begin
      case (pick)
        0: value[30:23] = first[30:23];
        1: value = {~first[31], first[30:1], ~first[0]};
        2: value = {~first[31], first[30:0]};
        3: value[30:23] = 8'(exponent);
        4: value = {~first[31], 8'(exponent), first[22:0]};
        default: ;
      endcase
    end
    return value;
  endfunction

  int errors = 0;

  task automatic report(input string name, input logic [31:0] got, input logic [31:0] want, input logic [31:0] x, input logic [31:0] y);
    if (got != want) begin
      if (errors < 10) begin
        $display("ERROR %s(%08h, %08h): got %08h expected %08h", name, x, y, got, want);
      end
      errors++;
    end
  endtask

  initial begin
    int           seed;
    int           bias;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("bias=%d", bias)) begin
      bias = 0;
    end

    // adder and multiplier, one operation a cycle
    add_a = '0;
    add_b = '0;
    mul_a = '0;
    mul_b = '0;
    @(negedge clk);
    // the adder answers one cycle after the multiplier
    for (int n = 0; n <= OPERATIONS; n++) begin
      logic [31:0] last_a;
      logic [31:0] last_b;
      last_a = add_a;
      last_b = add_b;
      add_a = random_float(90, 160);
      add_b = partner(add_a);
      mul_a = random_float(64, 190);
      mul_b = random_float(64, 190);
      @(negedge clk);
      if (n > 0) begin
        report("add", add_result, fp_plus(last_a, last_b) ^ 32'(bias), last_a, last_b);
      end
      report("mul", mul_result, fp_times(mul_a, mul_b), mul_a, mul_b);
    end
    $display("adder and multiplier: %0d operations each", OPERATIONS);

    // converters
    for (int n = 0; n < OPERATIONS; n++) begin
      wide_t value;
      wide_sign = 1'($urandom);
      wide_size = 68'({$urandom, $urandom, $urandom}) >> $urandom_range(68, 0);
      mid_sign  = 1'($urandom);
      mid_size  = 47'({$urandom, $urandom}) >> $urandom_range(47, 0);
      point     = 21'($urandom) >> $urandom_range(21, 0);
      @(negedge clk);
      value = wide_sign ? -wide_t'(wide_size) : wide_t'(wide_size);
      report("from68", wide_result, fp_of_int(value), 32'(wide_size), 32'(wide_sign));
      value = mid_sign ? -wide_t'(mid_size) : wide_t'(mid_size);
      report("from47", mid_result, fp_of_int(value), 32'(mid_size), 32'(mid_sign));
      report("from21", point_result, fp_of_int(wide_t'(point)), 32'(point), 32'd0);
    end
    $display("converters: %0d values each", OPERATIONS);

    // reciprocal
    for (int n = 0; n < DIVISIONS; n++) begin
      case (n % 8)
        0: mass = 26'(n / 8);
        1: mass = 26'd1 << $urandom_range(25, 0);
        2: mass = (26'd1 << $urandom_range(25, 1)) + 26'd1;
        3: mass = (26'd1 << $urandom_range(25, 1)) - 26'd1;
        4: mass = 26'h3ffffff - 26'($urandom_range(1000, 0));
        default: mass = 26'($urandom) >> $urandom_range(25, 0);
      endcase
      @(negedge clk);
      report("inverse", inverse, fp_inverse(mass), 32'(mass), 32'd0);
    end
    $display("reciprocal: %0d masses", DIVISIONS);

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
