// ============================================================================
// vep_lane.sv
// 24x18 multiply-add lane, three pipeline stages
// ============================================================================

// result is P, base + P or base - 2P for the product P of the multiplicand and
// an 18-bit coefficient. With STORED_BASE, base is the last product stored
// with base_clk; without it, base is the result of the cycle before, which is
// all a lane needs whose sums take two products in a row.
module vep_lane #(
  parameter bit STORED_BASE = 1'b1
) (
  input  logic               clk,
  input  logic               base_clk,
  input  logic signed [23:0] multiplicand,
  input  logic signed [17:0] coefficient,
  input  logic               accumulate,
  input  logic               subtract_double,
  output logic signed [43:0] result
);

  localparam int WIDTH = 44;

  // ---------------------------------------------------------------------------
  // Stage 1: operands
  // ---------------------------------------------------------------------------

  logic signed [23:0] multiplicand_q;
  logic signed [17:0] coefficient_q;
  logic               accumulate_q;
  logic               subtract_q;

  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    coefficient_q  <= coefficient;
    accumulate_q   <= accumulate;
    subtract_q     <= subtract_double && STORED_BASE;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: partial products in carry-save form
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  vep_multiplier #(
    .MULTIPLICAND_WIDTH (24),
    .WIDTH              (WIDTH)
  ) array (
    .multiplicand (multiplicand_q),
    .multiplier   (coefficient_q),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic             accumulate_qq;
  logic             subtract_qq;

  always_ff @(posedge clk) begin
    sum_q         <= tree_sum;
    carry_q       <= tree_carry;
    accumulate_qq <= accumulate_q;
    subtract_qq   <= subtract_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry-propagate add with the base
  // ---------------------------------------------------------------------------

  logic signed [41:0] base;
  logic [WIDTH-1:0]   addend;
  logic [WIDTH-1:0]   first;
  logic [WIDTH-1:0]   second;
  logic [WIDTH-1:0]   merged_sum;
  logic [WIDTH-1:0]   merged_carry;
  logic [WIDTH:0]     extended;
  logic [WIDTH-1:0]   total;

  // base - 2 (sum + carry) is formed as base + ~(2 sum) + ~(2 carry) + 2
  assign addend = accumulate_qq ? WIDTH'(base) : '0;
  assign first  = subtract_qq ? ~(sum_q << 1) : sum_q;
  assign second = subtract_qq ? ~(carry_q << 1) : carry_q;

  assign merged_sum   = addend ^ first ^ second;
  assign merged_carry = ((addend & first) | (addend & second) | (first & second)) << 1;
  assign extended     = {merged_sum, 1'b1} + {merged_carry | WIDTH'(subtract_qq), subtract_qq};
  assign total        = extended[WIDTH:1];

  always_ff @(posedge clk) begin
    result <= total;
  end

  // Only plain products are stored, and they fit in 42 bits
  if (STORED_BASE) begin : g_stored
    logic signed [41:0] base_q;

    always_ff @(posedge base_clk) begin
      base_q <= total[41:0];
    end

    assign base = base_q;
  end else begin : g_previous
    assign base = result[41:0];
  end

endmodule
