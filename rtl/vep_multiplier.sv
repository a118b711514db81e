// ============================================================================
// vep_multiplier.sv
// Radix-4 Booth partial products and carry-save tree
// ============================================================================

// sum + carry equals multiplicand * multiplier + ADDEND modulo 2^WIDTH. The
// multiplier is 18 bits signed, or with UNSIGNED set 16 bits unsigned, and the
// multiplicand is then unsigned too.
module vep_multiplier #(
  parameter int               MULTIPLICAND_WIDTH = 24,
  parameter bit               UNSIGNED           = 1'b0,
  parameter int               WIDTH              = 44,
  parameter logic [WIDTH-1:0] ADDEND             = '0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [(UNSIGNED ? 15 : 17):0] multiplier,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int SIGNED_WIDTH  = MULTIPLICAND_WIDTH + UNSIGNED;
  localparam int PARTIAL_WIDTH = SIGNED_WIDTH + 1;

  logic signed [SIGNED_WIDTH-1:0] factor;
  logic        [18:0]             recode;

  // Nine radix-4 digits cover an 18-bit signed multiplier
  if (UNSIGNED) begin : g_unsigned
    assign factor = {1'b0, multiplicand};
    assign recode = {2'b00, multiplier, 1'b0};
  end else begin : g_signed
    assign factor = multiplicand;
    assign recode = {multiplier, 1'b0};
  end

  // ---------------------------------------------------------------------------
  // Booth digits and partial products
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] rows [11];
  logic [WIDTH-1:0] correction;

  always_comb begin
    correction = '0;
    for (int digit = 0; digit < 9; digit++) begin
      logic                     one;
      logic                     two;
      logic                     negate;
      logic [PARTIAL_WIDTH-1:0] magnitude;
      logic [PARTIAL_WIDTH-1:0] partial;
      one       = recode[2*digit+1] ^ recode[2*digit];
      two       = (recode[2*digit+2] & ~recode[2*digit+1] & ~recode[2*digit])
                | (~recode[2*digit+2] & recode[2*digit+1] & recode[2*digit]);
      negate    = recode[2*digit+2];
      magnitude = ({PARTIAL_WIDTH{one}} & {factor[SIGNED_WIDTH-1], factor})
                | ({PARTIAL_WIDTH{two}} & {factor, 1'b0});
      partial   = magnitude ^ {PARTIAL_WIDTH{negate}};
      rows[digit] = WIDTH'($signed(partial)) << (2 * digit);
      correction[2*digit] = negate;
    end
    rows[9]  = correction;
    rows[10] = ADDEND;
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree, eleven rows to two
  // ---------------------------------------------------------------------------

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                   input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] bit_sum;
    logic [WIDTH-1:0] bit_carry;
    bit_sum   = a ^ b ^ c;
    bit_carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {bit_carry, bit_sum};
  endfunction

  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    level1[7] = rows[10];

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {carry, sum} = compress(level4[0], level4[1], level4[2]);
  end

endmodule
