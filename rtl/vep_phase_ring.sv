// ============================================================================
// vep_phase_ring.sv
// One-hot copy of the slot phase
// ============================================================================

// Each unit keeps its own copy so that phase selects stay local. All copies
// and the phase counter restart at phase 0 in the same reset cycle.
module vep_phase_ring (
  input  logic       clk,
  input  logic       reset_n,
  output logic [7:0] at
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      at <= 8'd1;
    end else begin
      at <= {at[6:0], at[7]};
    end
  end

endmodule
