// Unit testbench for the FP32 adder, multiplier, converters and reciprocal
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
    .clk    (clk),
    .enable (1'b1),
    .a      (add_a),
    .b      (add_b),
    .result (add_result)
  );

  fp_mul u_mul (
    .clk       (clk),
    .enable    (1'b1),
    .a         (mul_a),
    .b         (mul_b),
    .increment (1'b0),
    .result    (mul_result)
  );

  // converters
  logic        wide_sign;
  logic [67:0] wide_size;
  logic [31:0] wide_result;
  logic        mid_sign;
  logic [46:0] mid_size;
  logic [31:0] mid_result;
  logic [20:0] point;
  logic [31:0] point_result;

  fp_from_int #(
    .W (68)
  ) u_wide (
    .sign      (wide_sign),
    .magnitude (wide_size),
    .result    (wide_result)
  );

  fp_from_int #(
    .W (47)
  ) u_mid (
    .sign      (mid_sign),
    .magnitude (mid_size),
    .result    (mid_result)
  );

  fp_from_int #(
    .W (21)
  ) u_point (
    .sign      (1'b0),
    .magnitude (point),
    .result    (point_result)
  );

  // reciprocal, normalized as at the input of the node unit
  logic [25:0] mass;
  logic [4:0]  shift;
  logic [23:0] quotient;
  logic [24:0] divisor_out;
  logic [4:0]  shift_out;
  logic        zero_out;
  logic [31:0] inverse;
  logic [31:0] one_result;

  always_comb begin
    shift = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (mass[i]) begin
        shift = 5'(25 - i);
      end
    end
  end

  fp_recip u_recip (
    .clk         (clk),
    .enable      (1'b1),
    .divisor     (mass << shift),
    .triple      ((28'(mass) + 28'({mass, 1'b0})) << shift),
    .remainder   (26'((27'd0 - 27'(mass)) << shift)),
    .shift       (shift),
    .zero        (mass == 26'd0),
    .quotient    (quotient),
    .divisor_out (divisor_out),
    .shift_out   (shift_out),
    .zero_out    (zero_out)
  );

  // 1.0 times the reciprocal with its rounding increment gives inv itself
  assign inverse = {1'b0, zero_out ? 8'd0 : 8'd101 + 8'(shift_out), quotient[23:1]};

  fp_mul u_one (
    .clk       (clk),
    .enable    (1'b1),
    .a         (32'h3f800000),
    .b         (inverse),
    .increment (quotient[0]),
    .result    (one_result)
  );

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
    logic [25:0]  mass_q [7];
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
    for (int n = 0; n < OPERATIONS; n++) begin
      add_a = random_float(90, 160);
      add_b = partner(add_a);
      mul_a = random_float(64, 190);
      mul_b = random_float(64, 190);
      @(negedge clk);
      report("add", add_result, fp_plus(add_a, add_b) ^ 32'(bias), add_a, add_b);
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

    // reciprocal: six stages, then one more for the multiplier
    mass_q = '{default: '0};
    for (int n = 0; n < DIVISIONS + 7; n++) begin
      @(negedge clk);
      if (n >= 7) begin
        report("inverse", one_result, fp_inverse(mass_q[6]), 32'(mass_q[6]), 32'd0);
      end
      for (int k = 6; k > 0; k--) begin
        mass_q[k] = mass_q[k-1];
      end
      case (n % 8)
        0: mass = 26'(n / 8);
        1: mass = 26'd1 << $urandom_range(25, 0);
        2: mass = (26'd1 << $urandom_range(25, 1)) + 26'd1;
        3: mass = (26'd1 << $urandom_range(25, 1)) - 26'd1;
        4: mass = 26'h3ffffff - 26'($urandom_range(1000, 0));
        default: mass = 26'($urandom) >> $urandom_range(25, 0);
      endcase
      mass_q[0] = mass;
    end
    $display("reciprocal: %0d masses", DIVISIONS);

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
