// ============================================================================
// scan_flop_delayed.sv
// Kit scan flop with a clock-to-output delay
// ============================================================================

// Replaces SDFHx1 in the simulation copy of a netlist. Zero-delay clock
// buffers and gates put the flops of one edge into different delta cycles,
// and the kit's UDP flop changes its output in the active region, so a flop
// behind a deeper clock branch would capture its neighbour's new value. The
// kit's model is kept for its four-state behaviour, and a 10 ps output delay
// keeps every capture on the old value.
module SDFHx1_sim (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  timeunit 1ns;
  timeprecision 1ps;

  wire state_n;

  SDFHx1_ASAP7_75t_R model (
    .QN  (state_n),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.01 QN = state_n;

endmodule
