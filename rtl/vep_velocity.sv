// ============================================================================
// vep_velocity.sv
// New velocities of row V and difference Dp_z(vx')
// ============================================================================

module vep_velocity (
  input  logic               clk,
  input  logic               pipeline_clk,
  input  logic               reset_n,

  // Narrowed velocity increment {round_up, clamped}
  input  logic [24:0]        increment,
  input  logic signed [23:0] vx_old,
  input  logic signed [23:0] vz_old,
  input  logic               held,
  input  logic               v_in_strip_of_s,

  // Dp_z(vx') of row S without the term of row V, and with its old vx
  input  logic signed [29:0] dp_z_vx_open,
  input  logic signed [29:0] dp_z_vx_old,

  output logic signed [23:0] new_velocity,
  output logic signed [29:0] dp_z_vx
);

  localparam logic signed [25:0] MAXIMUM = 26'sd8388607;
  localparam logic signed [25:0] MINIMUM = -26'sd8388608;

  logic [7:0] at;

  vep_phase_ring ring (
    .clk     (clk),
    .reset_n (reset_n),
    .at      (at)
  );

  // vx' is formed in phase 4 and vz' in phase 5
  logic signed [23:0] old;
  logic signed [23:0] clamped;
  logic               round_up;

  assign old      = at[4] ? vx_old : vz_old;
  assign clamped  = increment[23:0];
  assign round_up = increment[24];

  // ---------------------------------------------------------------------------
  // Velocity
  // ---------------------------------------------------------------------------

  logic signed [26:0] sum_extended;
  logic signed [25:0] sum;
  logic               above;
  logic               below;

  assign sum_extended = {26'(old), 1'b1} + {26'(clamped), round_up};
  assign sum          = sum_extended[26:1];
  assign above        = sum > MAXIMUM;
  assign below        = sum < MINIMUM;

  always_comb begin
    if (held) begin
      new_velocity = old;
    end else if (above) begin
      new_velocity = MAXIMUM[23:0];
    end else if (below) begin
      new_velocity = MINIMUM[23:0];
    end else begin
      new_velocity = sum[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Dp_z(vx') with the new vx of row V
  // ---------------------------------------------------------------------------

  // Both candidates are formed in parallel with the velocity sum: the old-vx
  // form minus the increment, and the open form minus the saturated value.
  // Only one overflow direction is possible, the sign of the old value.
  logic signed [30:0] reduced_extended;
  logic signed [29:0] reduced;
  logic signed [29:0] saturated;

  assign reduced_extended = {dp_z_vx_old, 1'b1} + {~30'(clamped), ~round_up};
  assign reduced          = reduced_extended[30:1];
  assign saturated        = dp_z_vx_open + (old[23] ? 30'sd8388608 : -30'sd8388607);

  logic signed [29:0] difference;

  always_comb begin
    if (!v_in_strip_of_s) begin
      difference = dp_z_vx_open;
    end else if (held) begin
      difference = dp_z_vx_old;
    end else if (above || below) begin
      difference = saturated;
    end else begin
      difference = reduced;
    end
  end

  // Held as its complement, since the kit's flops have an inverted output only
  logic [29:0] difference_n_q;

  always_ff @(posedge pipeline_clk) begin
    if (at[4]) begin
      difference_n_q <= ~difference;
    end
  end

  assign dp_z_vx = ~difference_n_q;

endmodule
