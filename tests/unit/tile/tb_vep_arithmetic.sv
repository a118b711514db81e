// ============================================================================
// tb_vep_arithmetic.sv
// Unit bench of narrowing, lanes and coefficients
// ============================================================================

module tb_vep_arithmetic;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Reference
  // ==========================================================================

  // nrs(x, s, w) of the block specification, section 2.2
  function automatic longint nrs(input longint value, input int shift, input int width);
    longint result;
    longint low;
    longint high;
    if (shift > 0) begin
      result = (value + (longint'(1) <<< (shift - 1)) - ((value < 0) ? 1 : 0)) >>> shift;
    end else begin
      result = value;
    end
    low  = -(longint'(1) <<< (width - 1));
    high = (longint'(1) <<< (width - 1)) - 1;
    if (result < low) begin
      return low;
    end
    if (result > high) begin
      return high;
    end
    return result;
  endfunction

  int errors = 0;
  int seed   = 1;

  task automatic check(input string what, input longint got, input longint expected);
    if (got !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("UNIT FAIL %s: got %0d expected %0d", what, got, expected);
      end
    end
  endtask

  // Values spread over every magnitude, with ties and extremes
  function automatic longint random_value(input int width);
    longint value;
    int     bits;
    bits  = 1 + ($urandom % width);
    value = longint'({$urandom, $urandom}) & ((longint'(1) <<< bits) - 1);
    if ($urandom % 2) begin
      value = -value;
    end
    case ($urandom % 8)
      0: value = (longint'(1) <<< (width - 1)) - 1;
      1: value = -(longint'(1) <<< (width - 1));
      default: ;
    endcase
    return value;
  endfunction

  // ==========================================================================
  // Requantizers: 44 to 24 bits (shift 0..47) and 30 to 24 bits (0..31)
  // ==========================================================================

  logic signed [43:0] wide_value;
  logic        [5:0]  wide_shift;
  logic signed [23:0] wide_clamped;
  logic               wide_round;
  logic signed [29:0] short_value;
  logic        [4:0]  short_shift;
  logic signed [23:0] short_clamped;
  logic               short_round;
  logic signed [17:0] sum_value;
  logic        [4:0]  sum_shift;
  logic signed [23:0] sum_clamped;
  logic               sum_round;

  vep_requant #(
    .INPUT_WIDTH  (44),
    .SHIFT_WIDTH  (6),
    .MAX_SHIFT    (47),
    .OUTPUT_WIDTH (24)
  ) wide (
    .value    (wide_value),
    .shift    (wide_shift),
    .clamped  (wide_clamped),
    .round_up (wide_round)
  );

  vep_requant #(
    .INPUT_WIDTH  (30),
    .SHIFT_WIDTH  (5),
    .MAX_SHIFT    (31),
    .OUTPUT_WIDTH (24)
  ) short (
    .value    (short_value),
    .shift    (short_shift),
    .clamped  (short_clamped),
    .round_up (short_round)
  );

  vep_requant #(
    .INPUT_WIDTH  (18),
    .SHIFT_WIDTH  (5),
    .MAX_SHIFT    (31),
    .OUTPUT_WIDTH (24)
  ) sum (
    .value    (sum_value),
    .shift    (sum_shift),
    .clamped  (sum_clamped),
    .round_up (sum_round)
  );

  task automatic requant_checks(input int count);
    for (int trial = 0; trial < count; trial++) begin
      int shift;

      shift       = $urandom % 48;
      wide_value  = 44'(random_value(44));
      wide_shift  = 6'(shift);
      // ties in a quarter of the trials
      if ((trial % 4) == 0 && shift > 0) begin
        wide_value = 44'((random_value(20) <<< shift) + (longint'(1) <<< (shift - 1)));
      end
      short_value = 30'(random_value(30));
      short_shift = 5'($urandom % 32);
      sum_value   = 18'(random_value(18));
      sum_shift   = 5'($urandom % 32);
      #1;
      check("requant 44", longint'(wide_clamped) + longint'(wide_round),
            nrs(longint'(wide_value), int'(wide_shift), 24));
      check("requant 30", longint'(short_clamped) + longint'(short_round),
            nrs(longint'(short_value), int'(short_shift), 24));
      check("requant 18", longint'(sum_clamped) + longint'(sum_round),
            nrs(longint'(sum_value), int'(sum_shift), 24));
      if (wide_round && wide_clamped == 24'sh7fffff) begin
        check("requant round at maximum", 1, 0);
      end
    end
  endtask

  // ==========================================================================
  // Lanes: one with a stored base, one taking the result before
  // ==========================================================================

  logic               clk = 1'b0;
  logic signed [23:0] multiplicand;
  logic signed [17:0] coefficient;
  logic               accumulate;
  logic               subtract_double;
  logic               store;
  logic               base_clk;
  logic signed [43:0] stored_result;
  logic signed [43:0] chained_result;

  always #0.5 clk = !clk;

  assign base_clk = clk & store_q[1];

  logic [1:0] store_q;

  always_ff @(posedge clk) begin
    store_q <= {store_q[0], store};
  end

  vep_lane #(
    .STORED_BASE (1'b1)
  ) stored_lane (
    .clk             (clk),
    .base_clk        (base_clk),
    .multiplicand    (multiplicand),
    .coefficient     (coefficient),
    .accumulate      (accumulate),
    .subtract_double (subtract_double),
    .result          (stored_result)
  );

  vep_lane #(
    .STORED_BASE (1'b0)
  ) chained_lane (
    .clk             (clk),
    .base_clk        (1'b0),
    .multiplicand    (multiplicand),
    .coefficient     (coefficient),
    .accumulate      (accumulate),
    .subtract_double (1'b0),
    .result          (chained_result)
  );

  // Each issue is one product; the stored lane keeps the base of the last
  // product issued with store, the chained lane the result of the one before.
  // As in the schedule, a sum never takes another sum as its base.
  longint expected_stored [$];
  longint expected_chained [$];
  longint stored_base;
  longint previous_result;
  logic   previous_plain;

  task automatic lane_checks(input int count);
    stored_base     = 0;
    previous_result = 0;
    previous_plain  = 1'b1;
    for (int issue = 0; issue < count + 3; issue++) begin
      longint product;
      longint stored_value;
      longint chained_value;
      int     mode;

      @(negedge clk);
      if (issue < count) begin
        multiplicand    = 24'(random_value(24));
        coefficient     = 18'(random_value(18));
        mode            = previous_plain ? $urandom % 4 : 0;
        store           = (mode == 0);
        accumulate      = (mode == 1) || (mode == 2);
        previous_plain  = !accumulate;
        subtract_double = (mode == 2);
        product         = longint'(multiplicand) * longint'(coefficient);
        stored_value    = accumulate ? (subtract_double ? stored_base - 2 * product
                                                        : stored_base + product)
                                     : product;
        chained_value   = accumulate ? previous_result + product : product;
        if (store) begin
          stored_base = product;
        end
        previous_result = chained_value;
        expected_stored.push_back(stored_value);
        expected_chained.push_back(chained_value);
      end else begin
        store = 1'b0;
      end
      if (issue >= 3) begin
        #0.25;
        check("stored lane", longint'(stored_result), expected_stored.pop_front());
        check("chained lane", longint'(chained_result), expected_chained.pop_front());
      end
    end
  endtask

  // ==========================================================================
  // Coefficients: nrs(a * b, 14, 18) of unsigned 16-bit parameters
  // ==========================================================================

  logic [15:0] first;
  logic [15:0] second;
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  vep_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .UNSIGNED           (1'b1),
    .WIDTH              (32),
    .ADDEND             (32'd8192)
  ) coefficient_multiplier (
    .multiplicand (first),
    .multiplier   (second),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  task automatic coefficient_checks(input int count);
    for (int trial = 0; trial < count; trial++) begin
      logic [31:0] biased;
      longint      rounded;

      first  = ($urandom % 8 == 0) ? 16'hffff : 16'($urandom);
      second = ($urandom % 8 == 0) ? 16'hffff : 16'($urandom);
      #1;
      biased  = product_sum + product_carry;
      rounded = biased[31] ? 131071 : longint'(biased[30:14]);
      check("coefficient", rounded, nrs(longint'(first) * longint'(second), 14, 18));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    store           = 1'b0;
    accumulate      = 1'b0;
    subtract_double = 1'b0;
    multiplicand    = '0;
    coefficient     = '0;

    requant_checks(20000);
    coefficient_checks(20000);
    lane_checks(20000);

    if (errors == 0) begin
      $display("UNIT PASS arithmetic");
    end else begin
      $display("UNIT FAIL arithmetic: %0d errors", errors);
    end
    $finish;
  end

endmodule
