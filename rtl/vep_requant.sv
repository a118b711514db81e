// ============================================================================
// vep_requant.sv
// Rounding shift and saturation to a narrower width
// ============================================================================

// nrs(value, shift, OUTPUT_WIDTH) is clamped + round_up. The increment is
// left to the consumer, which adds it as a carry; round_up is low whenever the
// result saturates.
module vep_requant #(
  parameter int INPUT_WIDTH  = 44,
  parameter int SHIFT_WIDTH  = 6,
  parameter int MAX_SHIFT    = 47,
  parameter int OUTPUT_WIDTH = 24
) (
  input  logic signed [INPUT_WIDTH-1:0]  value,
  input  logic        [SHIFT_WIDTH-1:0]  shift,
  output logic signed [OUTPUT_WIDTH-1:0] clamped,
  output logic                           round_up
);

  localparam int EXTENDED_WIDTH = (INPUT_WIDTH > MAX_SHIFT) ? INPUT_WIDTH : MAX_SHIFT;

  logic signed [EXTENDED_WIDTH:0]   extended;
  logic signed [EXTENDED_WIDTH:0]   shifted;
  logic        [EXTENDED_WIDTH:0]   below_half;
  logic signed [EXTENDED_WIDTH-1:0] quotient;
  logic                             negative;
  logic                             sticky;
  logic                             fits;
  logic                             at_maximum;

  // Guard bit below the value
  assign extended = {{(EXTENDED_WIDTH - INPUT_WIDTH){value[INPUT_WIDTH-1]}}, value, 1'b0};
  assign shifted  = extended >>> shift;
  assign quotient = shifted[EXTENDED_WIDTH:1];
  assign negative = value[INPUT_WIDTH-1];

  // Bits below the half position
  assign below_half = ~({(EXTENDED_WIDTH + 1){1'b1}} << shift);
  assign sticky     = |(extended & below_half);

  // Range of the quotient
  assign fits       = (&quotient[EXTENDED_WIDTH-1:OUTPUT_WIDTH-1]) | ~(|quotient[EXTENDED_WIDTH-1:OUTPUT_WIDTH-1]);
  assign at_maximum = ~quotient[OUTPUT_WIDTH-1] & (&quotient[OUTPUT_WIDTH-2:0]);

  always_comb begin
    if (fits) begin
      clamped = quotient[OUTPUT_WIDTH-1:0];
    end else if (negative) begin
      clamped = {1'b1, {(OUTPUT_WIDTH - 1){1'b0}}};
    end else begin
      clamped = {1'b0, {(OUTPUT_WIDTH - 1){1'b1}}};
    end
  end

  assign round_up = shifted[0] & (~negative | sticky) & fits & ~at_maximum;

endmodule
