// Reference model of the block's south-port records
`timescale 1ns/1ps
package otb_model_pkg;

  typedef logic [127:0] record_t;
  typedef logic [511:0] node_t;
  typedef logic [62:0] key_t;
  typedef logic signed [127:0] sum_t;
  typedef logic [255:0] mag_t;
  typedef logic signed [399:0] huge_t;

  localparam int BUCKET_MAX = 1024;

  // Closed cell with its exact sums about the cell centre
  typedef struct {
    key_t key;
    int level;
    bit leaf;
    int first;
    int count;
    sum_t mass;
    sum_t s1[3];
    sum_t s2[6];
    logic [20:0] x0[3];
  } cell_t;

  // Second-moment components in record order: xx yy zz xy xz yz
  localparam int AXIS_A[6] = '{0, 1, 2, 0, 0, 1};
  localparam int AXIS_B[6] = '{0, 1, 2, 1, 2, 2};

  // Internal consistency faults of the model itself; the benches require 0.
  int model_faults = 0;

  // Keys and cells

  function automatic key_t morton(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    key_t key;
    for (int i = 0; i < 21; i++) begin
      key[3*i+2] = x[i];
      key[3*i+1] = y[i];
      key[3*i] = z[i];
    end
    return key;
  endfunction

  function automatic logic [20:0] coord(input record_t record, input int axis);
    return record[21*axis +: 21];
  endfunction

  function automatic key_t record_key(input record_t record);
    return morton(record[20:0], record[41:21], record[62:42]);
  endfunction

  function automatic logic [15:0] record_mass(input record_t record);
    return record[78:63];
  endfunction

  function automatic int shared_level(input key_t a, input key_t b);
    key_t diff;
    diff = a ^ b;
    if (diff == '0)
      return 21;
    for (int bit_index = 62; bit_index >= 0; bit_index--)
      if (diff[bit_index])
        return (62 - bit_index) / 3;
    return 21;
  endfunction

  function automatic key_t cell_key(input key_t key, input int level);
    logic [63:0] mask;
    mask = ~((64'd1 << (3 * (21 - level))) - 64'd1);
    return key & mask[62:0];
  endfunction

  function automatic sum_t centre(input logic [20:0] x, input int level);
    logic [20:0] origin;
    origin = x & ~((21'd1 << (21 - level)) - 21'd1);
    if (level == 21)
      return sum_t'(origin);
    return sum_t'(origin) + (sum_t'(1) <<< (20 - level));
  endfunction

  function automatic sum_t trunc_level(input sum_t value, input int level);
    int low_bits;
    if (level >= 5)
      return value;
    low_bits = 10 - 2 * level;
    return (value >>> low_bits) <<< low_bits;
  endfunction

  // Bound on how far a node's second moments lie below the exact sums
  function automatic sum_t trunc_bound(input int level);
    case (level)
      0: return 253952;
      1: return 30720;
      2: return 3584;
      3: return 384;
      4: return 32;
      default: return 0;
    endcase
  endfunction

  // Stable sort by key

  function automatic void sort_records(input record_t records[$], output record_t sorted[$]);
    int n;
    key_t keys[];
    int order[];
    int merged[];
    n = records.size();
    keys = new[n];
    order = new[n];
    merged = new[n];
    for (int i = 0; i < n; i++) begin
      keys[i] = record_key(records[i]);
      order[i] = i;
    end

    // bottom-up merge, left run first on equal keys
    for (int width = 1; width < n; width = width * 2) begin
      for (int low = 0; low < n; low = low + 2 * width) begin
        int middle;
        int high;
        int left;
        int right;
        int out;
        middle = (low + width < n) ? low + width : n;
        high = (low + 2 * width < n) ? low + 2 * width : n;
        left = low;
        right = middle;
        out = low;
        while (left < middle && right < high) begin
          if (keys[order[right]] < keys[order[left]]) begin
            merged[out] = order[right];
            right++;
          end else begin
            merged[out] = order[left];
            left++;
          end
          out++;
        end
        while (left < middle) begin
          merged[out] = order[left];
          left++;
          out++;
        end
        while (right < high) begin
          merged[out] = order[right];
          right++;
          out++;
        end
      end
      for (int i = 0; i < n; i++)
        order[i] = merged[i];
    end

    sorted.delete();
    for (int i = 0; i < n; i++)
      sorted.push_back(records[order[i]]);
  endfunction

  // Leaf levels and closing order

  function automatic void find_leaf_levels(input record_t sorted[$], input int level, output int leaf_level[]);
    int n;
    int pair_level[];
    n = sorted.size();
    leaf_level = new[n];
    pair_level = new[(n > 8) ? n - 8 : 0];
    for (int j = 0; j + 8 < n; j++)
      pair_level[j] = shared_level(record_key(sorted[j]), record_key(sorted[j+8]));
    for (int i = 0; i < n; i++) begin
      int deepest;
      deepest = -1;
      for (int j = (i >= 8) ? i - 8 : 0; j <= i && j + 8 < n; j++)
        if (pair_level[j] > deepest)
          deepest = pair_level[j];
      if (deepest < 0)
        leaf_level[i] = level;
      else if (deepest + 1 > 21)
        leaf_level[i] = 21;
      else
        leaf_level[i] = (deepest + 1 > level) ? deepest + 1 : level;
    end
  endfunction

  function automatic void build_cells(input record_t sorted[$], input int level, output cell_t cells[$]);
    int n;
    int leaf_level[];
    bit is_open[22];
    int first_index[22];
    sum_t acc_mass[22];
    sum_t acc_s1[22][3];
    sum_t acc_s2[22][6];

    n = sorted.size();
    cells.delete();
    find_leaf_levels(sorted, level, leaf_level);
    for (int l = 0; l < 22; l++)
      is_open[l] = 0;

    for (int i = 0; i < n; i++) begin
      logic [20:0] x[3];
      sum_t d[3];
      sum_t m;
      int leaf;
      int lowest;
      key_t key;

      key = record_key(sorted[i]);
      leaf = leaf_level[i];
      for (int a = 0; a < 3; a++)
        x[a] = coord(sorted[i], a);
      m = sum_t'(record_mass(sorted[i]));

      // open the cells from the bucket level to the leaf
      for (int l = 0; l < 22; l++)
        if (is_open[l] && (l < level || l > leaf
                           || cell_key(key, l) != cell_key(record_key(sorted[first_index[l]]), l)))
          model_faults++;
      for (int l = level; l <= leaf; l++) begin
        if (!is_open[l]) begin
          is_open[l] = 1;
          first_index[l] = i;
          acc_mass[l] = 0;
          for (int a = 0; a < 3; a++)
            acc_s1[l][a] = 0;
          for (int k = 0; k < 6; k++)
            acc_s2[l][k] = 0;
        end
      end

      // particle into its leaf
      for (int a = 0; a < 3; a++)
        d[a] = sum_t'(x[a]) - centre(x[a], leaf);
      acc_mass[leaf] += m;
      for (int a = 0; a < 3; a++)
        acc_s1[leaf][a] += m * d[a];
      for (int k = 0; k < 6; k++)
        acc_s2[leaf][k] += m * d[AXIS_A[k]] * d[AXIS_B[k]];

      // close deepest first
      if (i == n - 1)
        lowest = level;
      else begin
        lowest = shared_level(key, record_key(sorted[i+1])) + 1;
        if (lowest < level)
          lowest = level;
      end
      for (int l = leaf; l >= lowest; l--) begin
        cell_t info;
        info.key = cell_key(key, l);
        info.level = l;
        info.leaf = (l == leaf);
        info.first = first_index[l];
        info.count = i - first_index[l] + 1;
        info.mass = acc_mass[l];
        for (int a = 0; a < 3; a++) begin
          info.s1[a] = acc_s1[l][a];
          info.x0[a] = coord(sorted[first_index[l]], a);
        end
        for (int k = 0; k < 6; k++)
          info.s2[k] = acc_s2[l][k];
        cells.push_back(info);
        is_open[l] = 0;

        // child into its parent, shifted to the parent centre
        if (l > level) begin
          sum_t delta[3];
          for (int a = 0; a < 3; a++)
            delta[a] = centre(x[a], l) - centre(x[a], l - 1);
          acc_mass[l-1] += info.mass;
          for (int a = 0; a < 3; a++)
            acc_s1[l-1][a] += info.s1[a] + info.mass * delta[a];
          for (int k = 0; k < 6; k++) begin
            int a;
            int b;
            a = AXIS_A[k];
            b = AXIS_B[k];
            acc_s2[l-1][k] += trunc_level(info.s2[k] + delta[a] * info.s1[b] + delta[b] * info.s1[a]
                                          + info.mass * delta[a] * delta[b], l - 1);
          end
        end
      end
    end
    for (int l = 0; l < 22; l++)
      if (is_open[l])
        model_faults++;
  endfunction

  // FP32, round to nearest even, exact zero as +0

  function automatic logic [31:0] fp_round(input bit sign, input mag_t magnitude, input int exponent);
    int top;
    int lsb;
    int shift;
    mag_t mantissa;
    mag_t rest;
    mag_t half;
    int biased;
    if (magnitude == '0)
      return 32'h0;
    top = 255;
    while (!magnitude[top])
      top--;
    lsb = top + exponent - 23;
    if (lsb < -149)
      lsb = -149;
    shift = lsb - exponent;
    if (shift > 256)
      return 32'h0;
    if (shift <= 0)
      mantissa = magnitude << (-shift);
    else begin
      mantissa = magnitude >> shift;
      rest = magnitude & ((mag_t'(1) << shift) - mag_t'(1));
      half = mag_t'(1) << (shift - 1);
      if (rest > half || (rest == half && mantissa[0]))
        mantissa = mantissa + mag_t'(1);
    end
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      lsb++;
    end
    if (mantissa == '0)
      return 32'h0;
    if (!mantissa[23])
      return {sign, 8'h00, mantissa[22:0]};
    biased = lsb + 150;
    if (biased >= 255)
      return {sign, 8'hff, 23'h0};
    return {sign, biased[7:0], mantissa[22:0]};
  endfunction

  function automatic void fp_unpack(input logic [31:0] value, output bit sign, output mag_t mantissa,
                                    output int exponent);
    sign = value[31];
    if (value[30:23] == 8'h00) begin
      mantissa = mag_t'(value[22:0]);
      exponent = -149;
    end else begin
      mantissa = mag_t'({1'b1, value[22:0]});
      exponent = int'(value[30:23]) - 150;
    end
  endfunction

  function automatic logic [31:0] fp_from_int(input sum_t value);
    sum_t magnitude;
    magnitude = (value < 0) ? -value : value;
    return fp_round(value < 0, mag_t'(magnitude), 0);
  endfunction

  function automatic logic [31:0] fp_mul(input logic [31:0] a, input logic [31:0] b);
    bit sign_a;
    bit sign_b;
    mag_t mant_a;
    mag_t mant_b;
    int exp_a;
    int exp_b;
    fp_unpack(a, sign_a, mant_a, exp_a);
    fp_unpack(b, sign_b, mant_b, exp_b);
    if (mant_a == '0 || mant_b == '0)
      return 32'h0;
    return fp_round(sign_a ^ sign_b, mant_a * mant_b, exp_a + exp_b);
  endfunction

  function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
    bit sign_a;
    bit sign_b;
    mag_t mant_a;
    mag_t mant_b;
    int exp_a;
    int exp_b;
    int low;
    logic signed [257:0] value_a;
    logic signed [257:0] value_b;
    logic signed [257:0] total;
    fp_unpack(a, sign_a, mant_a, exp_a);
    fp_unpack(b, sign_b, mant_b, exp_b);
    if (mant_a == '0 && mant_b == '0)
      return 32'h0;
    if (mant_a == '0)
      return b;
    if (mant_b == '0)
      return a;

    // a term this far below cannot move the rounded result
    if (exp_a - exp_b > 200)
      return a;
    if (exp_b - exp_a > 200)
      return b;

    low = (exp_a < exp_b) ? exp_a : exp_b;
    value_a = $signed({2'b00, mant_a << (exp_a - low)});
    value_b = $signed({2'b00, mant_b << (exp_b - low)});
    if (sign_a)
      value_a = -value_a;
    if (sign_b)
      value_b = -value_b;
    total = value_a + value_b;
    if (total < 0)
      return fp_round(1, mag_t'(-total), low);
    return fp_round(0, mag_t'(total), low);
  endfunction

  function automatic logic [31:0] fp_sub(input logic [31:0] a, input logic [31:0] b);
    return fp_add(a, {~b[31], b[30:0]});
  endfunction

  // Correctly rounded 1/m: the quotient carries far more bits than kept, and a
  // sticky bit below it stands for a non-zero remainder.
  function automatic logic [31:0] fp_recip(input sum_t m);
    mag_t numerator;
    mag_t quotient;
    mag_t remainder;
    if (m <= 0)
      return 32'h0;
    numerator = mag_t'(1) << 160;
    quotient = numerator / mag_t'(m);
    remainder = numerator % mag_t'(m);
    return fp_round(0, (quotient << 1) | mag_t'(remainder != '0), -161);
  endfunction

  // Node record

  function automatic node_t node_record(input cell_t info);
    sum_t g[3];
    sum_t r[3];
    sum_t t[6];
    logic [31:0] mass;
    logic [31:0] inverse;
    logic [31:0] first_moment[3];
    logic [31:0] offset[3];
    logic [31:0] com[3];
    logic [31:0] moment[6];
    node_t record;

    for (int a = 0; a < 3; a++) begin
      g[a] = sum_t'(info.x0[a]) - centre(info.x0[a], info.level);
      r[a] = info.s1[a] - info.mass * g[a];
    end
    for (int k = 0; k < 6; k++)
      t[k] = info.s2[k] - g[AXIS_A[k]] * r[AXIS_B[k]] - g[AXIS_B[k]] * info.s1[AXIS_A[k]];

    mass = fp_from_int(info.mass);
    inverse = fp_recip(info.mass);
    for (int a = 0; a < 3; a++) begin
      first_moment[a] = fp_from_int(r[a]);
      offset[a] = fp_mul(first_moment[a], inverse);
      com[a] = fp_add(fp_from_int(sum_t'(info.x0[a])), offset[a]);
    end
    for (int k = 0; k < 6; k++)
      moment[k] = fp_sub(fp_from_int(t[k]), fp_mul(first_moment[AXIS_A[k]], offset[AXIS_B[k]]));

    record = '0;
    record[31:0] = mass;
    for (int a = 0; a < 3; a++)
      record[32 + 32*a +: 32] = com[a];
    for (int k = 0; k < 6; k++)
      record[128 + 32*k +: 32] = moment[k];
    record[382:320] = info.key;
    record[387:383] = 5'(info.level);
    record[388] = info.leaf;
    record[398:389] = 10'(info.first);
    record[409:399] = 11'(info.count);
    return record;
  endfunction

  function automatic record_t particle_record(input record_t record);
    record_t out;
    out = record;
    out[127] = 1'b0;
    return out;
  endfunction

  // Whole bucket: sorted particles and nodes in closing order
  function automatic void model_bucket(input record_t records[$], input int level,
                                       output record_t particles[$], output node_t nodes[$]);
    record_t sorted[$];
    cell_t cells[$];
    sort_records(records, sorted);
    build_cells(sorted, level, cells);
    particles.delete();
    foreach (sorted[i])
      particles.push_back(particle_record(sorted[i]));
    nodes.delete();
    foreach (cells[i])
      nodes.push_back(node_record(cells[i]));
  endfunction

  // Accuracy against exact arithmetic

  function automatic huge_t huge_abs(input huge_t value);
    return (value < 0) ? -value : value;
  endfunction

  // Checks one node against exact sums taken directly from its particles: mass
  // and first moments exact, second moments within the truncation bound, every
  // Q within the specification's error bound, and the sums inside their chain
  // fields. Returns an empty string when all hold.
  function automatic string check_accuracy(input record_t sorted[$], input cell_t info, input node_t record);
    sum_t mass;
    sum_t s1[3];
    sum_t s2[6];
    sum_t r[3];
    sum_t t_exact[6];
    sum_t t_model[6];
    sum_t g[3];
    sum_t bound;

    mass = 0;
    for (int a = 0; a < 3; a++) begin
      s1[a] = 0;
      r[a] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      s2[k] = 0;
      t_exact[k] = 0;
    end
    for (int i = info.first; i < info.first + info.count; i++) begin
      sum_t m;
      sum_t dc[3];
      sum_t d0[3];
      m = sum_t'(record_mass(sorted[i]));
      for (int a = 0; a < 3; a++) begin
        dc[a] = sum_t'(coord(sorted[i], a)) - centre(coord(sorted[i], a), info.level);
        d0[a] = sum_t'(coord(sorted[i], a)) - sum_t'(info.x0[a]);
      end
      mass += m;
      for (int a = 0; a < 3; a++) begin
        s1[a] += m * dc[a];
        r[a] += m * d0[a];
      end
      for (int k = 0; k < 6; k++) begin
        s2[k] += m * dc[AXIS_A[k]] * dc[AXIS_B[k]];
        t_exact[k] += m * d0[AXIS_A[k]] * d0[AXIS_B[k]];
      end
    end

    if (mass != info.mass)
      return $sformatf("mass %0d, exact %0d", info.mass, mass);
    if (mass >= (sum_t'(1) <<< 26))
      return "mass outside its field";
    bound = info.leaf ? 0 : trunc_bound(info.level);
    for (int a = 0; a < 3; a++) begin
      if (s1[a] != info.s1[a])
        return $sformatf("S1[%0d] %0d, exact %0d", a, info.s1[a], s1[a]);
      if (s1[a] > (sum_t'(1) <<< (46 - info.level)) || s1[a] < -(sum_t'(1) <<< (46 - info.level)))
        return $sformatf("S1[%0d] outside its field", a);
    end
    for (int k = 0; k < 6; k++) begin
      if (s2[k] - info.s2[k] < 0 || (s2[k] - info.s2[k] >= bound && s2[k] != info.s2[k]))
        return $sformatf("S2[%0d] %0d, exact %0d, bound %0d", k, info.s2[k], s2[k], bound);
      if (info.s2[k] >= (sum_t'(1) <<< (66 - 2 * info.level)) || info.s2[k] <= -(sum_t'(1) <<< (66 - 2 * info.level)))
        return $sformatf("S2[%0d] outside its field", k);
    end

    // moments about the first particle, as the node sequence forms them
    for (int a = 0; a < 3; a++)
      g[a] = sum_t'(info.x0[a]) - centre(info.x0[a], info.level);
    for (int k = 0; k < 6; k++)
      t_model[k] = info.s2[k] - g[AXIS_A[k]] * r[AXIS_B[k]] - g[AXIS_B[k]] * info.s1[AXIS_A[k]];

    for (int k = 0; k < 6; k++) begin
      bit sign;
      mag_t mantissa;
      int exponent;
      int scale;
      huge_t q;
      huge_t exact;
      huge_t error;
      huge_t allowed;
      huge_t t_abs;
      huge_t rr_abs;
      fp_unpack(record[128 + 32*k +: 32], sign, mantissa, exponent);
      if (mass == 0) begin
        if (record[128 + 32*k +: 32] != 32'h0)
          return $sformatf("Q[%0d] not zero for a massless node", k);
        continue;
      end

      // |Q M - C M| 2^21 <= |T| M + |ra rb| + bound M 2^21, scaled to integers
      scale = (exponent < 0) ? -exponent : 0;
      q = huge_t'(mantissa) <<< (exponent + scale);
      if (sign)
        q = -q;
      exact = huge_t'(t_exact[k]) * huge_t'(mass) - huge_t'(r[AXIS_A[k]]) * huge_t'(r[AXIS_B[k]]);
      error = huge_abs(q * huge_t'(mass) - (exact <<< scale)) <<< 21;
      t_abs = huge_abs(huge_t'(t_model[k]));
      rr_abs = huge_abs(huge_t'(r[AXIS_A[k]]) * huge_t'(r[AXIS_B[k]]));
      allowed = (t_abs * huge_t'(mass) + rr_abs + ((huge_t'(bound) * huge_t'(mass)) <<< 21)) <<< scale;
      if (error > allowed)
        return $sformatf("Q[%0d] %h outside the error bound (level %0d, count %0d)", k,
                         record[128 + 32*k +: 32], info.level, info.count);
    end
    return "";
  endfunction

endpackage
