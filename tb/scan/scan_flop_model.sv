// ============================================================================
// scan_flop_model.sv
// Two-state scan flop model for the shift simulation
// ============================================================================

// Replaces SDFHx1 in the simulation copy of a netlist. Verilator runs the
// kit's UDP flop with blocking semantics, so a flop behind a deeper branch of
// the zero-delay clock tree captures its neighbour's new value. A
// nonblocking update keeps every capture on the old value.
module SDFHx1_sim (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule
