// ============================================================================
// flop_delayed.sv
// Kit flop with a clock-to-output delay
// ============================================================================

// Replaces DFFHQNx1 in the simulation copy of a synthesized netlist, for the
// reason given in scan_flop_delayed.sv.
module DFFHQNx1_sim (
  output wire QN,
  input  wire D,
  input  wire CLK
);

  timeunit 1ns;
  timeprecision 1ps;

  wire state_n;

  DFFHQNx1_ASAP7_75t_R model (
    .QN  (state_n),
    .D   (D),
    .CLK (CLK)
  );

  assign #0.01 QN = state_n;

endmodule
