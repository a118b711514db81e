// ============================================================================
// vep_tile.sv
// Compute tile for one column of the strip
// ============================================================================

module vep_tile (
  input  logic         clk,

  // Chains
  input  logic         south_rst_n,
  output logic         north_rst_n,
  input  logic         south_scan_en,
  output logic         north_scan_en,
  input  logic [3:0]   south_position,
  output logic [3:0]   north_position,
  input  logic [7:0]   south_control,
  output logic [7:0]   north_control,
  input  logic [23:0]  south_config,
  output logic [23:0]  north_config,

  // Slices
  input  logic [183:0] south_slice,
  output logic [183:0] north_slice,
  input  logic [132:0] east_result,
  output logic [132:0] west_result,

  // Halo links
  input  logic [23:0]  north_own_in,
  input  logic [23:0]  south_own_in,
  input  logic [23:0]  east_own_in,
  input  logic [23:0]  west_own_in,
  output logic [23:0]  north_own_out,
  output logic [23:0]  south_own_out,
  output logic [23:0]  east_own_out,
  output logic [23:0]  west_own_out,
  input  logic [23:0]  north_fwd_in,
  input  logic [23:0]  south_fwd_in,
  input  logic [23:0]  east_fwd_in,
  input  logic [23:0]  west_fwd_in,
  output logic [23:0]  north_fwd_out,
  output logic [23:0]  south_fwd_out,
  output logic [23:0]  east_fwd_out,
  output logic [23:0]  west_fwd_out,

  // Scan chains
  input  logic [1:0]   south_scan_in,
  output logic [1:0]   north_scan_out,
  input  logic [1:0]   north_scan_in,
  output logic [1:0]   south_scan_out
);

  // ---------------------------------------------------------------------------
  // Test and scan
  // ---------------------------------------------------------------------------

  logic scan_en;

  assign scan_en       = south_scan_en;
  assign north_scan_en = south_scan_en;

  // Chains are stitched after placement
  assign north_scan_out = 2'b00;
  assign south_scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Control, position and configuration
  // ---------------------------------------------------------------------------

  logic             pipeline_clk;
  logic             reset_n;
  logic [2:0]       phase;
  logic             go;
  logic [6:0]       attributes;
  logic [1:0]       row;
  logic [1:0]       x;
  logic [6:2]       row_set;
  logic [6:2]       row_first;
  logic [6:2]       row_last;
  logic [2:0][17:0] recursion;
  logic [2:0][17:0] strain;
  logic [15:0]      time_step_v;
  logic [15:0]      time_step_s;
  logic             held_v;
  logic             held_s;
  logic             held_s_late;
  logic [4:0]       halo_shift;
  logic [4:0]       window_shift;
  logic [5:0]       velocity_shift;
  logic [5:0]       elastic_shift;
  logic [4:0]       relaxation_shift;

  vep_tile_control control (
    .clk              (clk),
    .pipeline_clk     (pipeline_clk),
    .scan_en          (scan_en),
    .south_rst_n      (south_rst_n),
    .north_rst_n      (north_rst_n),
    .south_position   (south_position),
    .north_position   (north_position),
    .south_control    (south_control),
    .north_control    (north_control),
    .south_config     (south_config),
    .north_config     (north_config),
    .reset_n          (reset_n),
    .phase            (phase),
    .go               (go),
    .attributes       (attributes),
    .row              (row),
    .x                (x),
    .row_set          (row_set),
    .row_first        (row_first),
    .row_last         (row_last),
    .recursion        (recursion),
    .strain           (strain),
    .time_step_v      (time_step_v),
    .time_step_s      (time_step_s),
    .held_v           (held_v),
    .held_s           (held_s),
    .held_s_late      (held_s_late),
    .halo_shift       (halo_shift),
    .window_shift     (window_shift),
    .velocity_shift   (velocity_shift),
    .elastic_shift    (elastic_shift),
    .relaxation_shift (relaxation_shift)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic [7:0] at;

  vep_phase_ring ring (
    .clk     (clk),
    .reset_n (reset_n),
    .at      (at)
  );

  // Every gate is open while the tile is in reset
  logic load_clk;
  logic velocity_x_clk;
  logic velocity_z_clk;

  vep_clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (go || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  vep_clock_gate load_gate (
    .clk         (clk),
    .enable      ((go && at[3]) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  vep_clock_gate velocity_x_gate (
    .clk         (clk),
    .enable      ((go && at[4]) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (velocity_x_clk)
  );

  vep_clock_gate velocity_z_gate (
    .clk         (clk),
    .enable      ((go && at[5]) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (velocity_z_clk)
  );

  // ---------------------------------------------------------------------------
  // Slices and working registers
  // ---------------------------------------------------------------------------

  logic [359:0] record_n;
  logic         result_valid;
  logic [131:0] result_low;
  logic [131:0] result_high;

  vep_tile_slice slice (
    .clk          (clk),
    .pipeline_clk (pipeline_clk),
    .go           (go),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .row          (row),
    .x            (x),
    .phase        (phase),
    .south_slice  (south_slice),
    .north_slice  (north_slice),
    .record_n     (record_n),
    .east_result  (east_result),
    .west_result  (west_result),
    .result_valid (result_valid),
    .result_low   (result_low),
    .result_high  (result_high)
  );

  // Parameters are used in the first slot of the record, memory variables in
  // the second, so the latter move on to a carry register. The record arrives
  // complemented; with the kit's inverted-output flops, the working registers
  // hold the complement and the carry register the true value, so no
  // register needs an inverter at its output.
  logic [95:0]  parameters_n_q;
  logic [143:0] memory_n_q;
  logic [143:0] memory_carry_q;
  logic [95:0]  parameters;

  always_ff @(posedge load_clk) begin
    parameters_n_q <= record_n[359:264];
    memory_n_q     <= record_n[263:120];
    memory_carry_q <= ~memory_n_q;
  end

  assign parameters = ~parameters_n_q;

  // ---------------------------------------------------------------------------
  // Z-window
  // ---------------------------------------------------------------------------

  logic             result_row_valid;
  logic [23:0]      vx_v;
  logic [23:0]      vx_v_late;
  logic [23:0]      vz_v_late;
  logic [23:0]      txx_v_early;
  logic [23:0]      txx_v;
  logic [23:0]      txz_v;
  logic [23:0]      txx_s;
  logic [23:0]      tzz_s;
  logic [23:0]      txz_s;
  logic [23:0]      vx_s;
  logic [23:0]      vz_s;
  logic [23:0]      vx_s_late;
  logic [23:0]      vz_s_late;
  logic [4:1][23:0] txz_of_v;
  logic [3:0][23:0] tzz_of_v;
  logic [6:3][23:0] nvz_of_s;
  logic [5:3][23:0] nvx_of_s;
  logic             v_in_strip_of_s;
  logic [23:0]      new_velocity;

  vep_zwindow window (
    .clk              (pipeline_clk),
    .load_clk         (load_clk),
    .velocity_x_clk   (velocity_x_clk),
    .velocity_z_clk   (velocity_z_clk),
    .reset_n          (reset_n),
    .phase            (phase),
    .attributes       (attributes),
    .fields_n         (record_n[119:0]),
    .new_vx           (new_velocity),
    .new_vz           (new_velocity),
    .result_row_valid (result_row_valid),
    .row_set          (row_set),
    .row_first        (row_first),
    .row_last         (row_last),
    .vx_v             (vx_v),
    .vx_v_late        (vx_v_late),
    .vz_v_late        (vz_v_late),
    .txx_v_early      (txx_v_early),
    .txx_v            (txx_v),
    .txz_v            (txz_v),
    .txx_s            (txx_s),
    .tzz_s            (tzz_s),
    .txz_s            (txz_s),
    .vx_s             (vx_s),
    .vz_s             (vz_s),
    .vx_s_late        (vx_s_late),
    .vz_s_late        (vz_s_late),
    .txz_of_v         (txz_of_v),
    .tzz_of_v         (tzz_of_v),
    .nvz_of_s         (nvz_of_s),
    .nvx_of_s         (nvx_of_s),
    .v_in_strip_of_s  (v_in_strip_of_s)
  );

  // ---------------------------------------------------------------------------
  // Halo exchange
  // ---------------------------------------------------------------------------

  logic [23:0] own_value;
  logic [23:0] previous;
  logic [23:0] next;
  logic [23:0] previous2;
  logic [23:0] next2;

  // Sent in the four cycles after the load: txx and txz of row V, then the
  // new velocities of row S; the load edge still sees row V in window row 1.
  always_comb begin
    if (at[3]) begin
      own_value = txx_v_early;
    end else if (at[4]) begin
      own_value = txz_v;
    end else if (at[5]) begin
      own_value = vx_s;
    end else begin
      own_value = vz_s;
    end
  end

  vep_halo halo (
    .clk           (pipeline_clk),
    .row           (row),
    .x             (x),
    .own_value     (own_value),
    .north_own_in  (north_own_in),
    .south_own_in  (south_own_in),
    .east_own_in   (east_own_in),
    .west_own_in   (west_own_in),
    .north_fwd_in  (north_fwd_in),
    .south_fwd_in  (south_fwd_in),
    .east_fwd_in   (east_fwd_in),
    .west_fwd_in   (west_fwd_in),
    .north_own_out (north_own_out),
    .south_own_out (south_own_out),
    .east_own_out  (east_own_out),
    .west_own_out  (west_own_out),
    .north_fwd_out (north_fwd_out),
    .south_fwd_out (south_fwd_out),
    .east_fwd_out  (east_fwd_out),
    .west_fwd_out  (west_fwd_out),
    .previous      (previous),
    .next          (next),
    .previous2     (previous2),
    .next2         (next2)
  );

  // ---------------------------------------------------------------------------
  // Differences and velocities
  // ---------------------------------------------------------------------------

  logic [24:0] halo_operand;
  logic [24:0] exx;
  logic [24:0] dp_x_vz;
  logic [24:0] dm_z_txz;
  logic [24:0] dp_z_tzz;
  logic [24:0] ezz;
  logic [24:0] dp_z_vx_narrow;
  logic [29:0] dp_z_vx;
  logic [29:0] dp_z_vx_open;
  logic [29:0] dp_z_vx_old;
  logic [24:0] velocity_increment;

  vep_diff diff (
    .clk            (clk),
    .pipeline_clk   (pipeline_clk),
    .go             (go),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .halo_shift     (halo_shift),
    .window_shift   (window_shift),
    .previous       (previous),
    .next           (next),
    .previous2      (previous2),
    .next2          (next2),
    .txx_v          (txx_v),
    .txz_v          (txz_v),
    .vx_s           (vx_s),
    .vz_s           (vz_s),
    .vx_v           (vx_v),
    .txz_of_v       (txz_of_v),
    .tzz_of_v       (tzz_of_v),
    .nvz_of_s       (nvz_of_s),
    .nvx_of_s       (nvx_of_s),
    .dp_z_vx        (dp_z_vx),
    .halo_operand   (halo_operand),
    .exx            (exx),
    .dp_x_vz        (dp_x_vz),
    .dm_z_txz       (dm_z_txz),
    .dp_z_tzz       (dp_z_tzz),
    .ezz            (ezz),
    .dp_z_vx_narrow (dp_z_vx_narrow),
    .dp_z_vx_open   (dp_z_vx_open),
    .dp_z_vx_old    (dp_z_vx_old)
  );

  // Row V sits in window row 3 when its velocities are formed
  vep_velocity velocity (
    .clk             (clk),
    .pipeline_clk    (pipeline_clk),
    .reset_n         (reset_n),
    .increment       (velocity_increment),
    .vx_old          (vx_v_late),
    .vz_old          (vz_v_late),
    .held            (held_v),
    .v_in_strip_of_s (v_in_strip_of_s),
    .dp_z_vx_open    (dp_z_vx_open),
    .dp_z_vx_old     (dp_z_vx_old),
    .new_velocity    (new_velocity),
    .dp_z_vx         (dp_z_vx)
  );

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  logic [16:0] cvx;
  logic [16:0] cvz;
  logic [16:0] cp;
  logic [16:0] cs;
  logic [16:0] rp;
  logic [16:0] rs;

  vep_coefficient coefficient (
    .clk          (clk),
    .pipeline_clk (pipeline_clk),
    .go           (go),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .parameters   (parameters),
    .time_step_v  (time_step_v),
    .time_step_s  (time_step_s),
    .cvx          (cvx),
    .cvz          (cvz),
    .cp           (cp),
    .cs           (cs),
    .rp           (rp),
    .rs           (rs)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [3:0][23:0] lane_multiplicand;
  logic [3:0][17:0] lane_coefficient;
  logic [3:0]       lane_accumulate;
  logic [3:0]       lane_subtract;
  logic [3:0]       lane_store;
  logic [3:0][43:0] lane_result;
  logic [24:0]      strain_term;
  logic [24:0]      elastic;

  // Row S sits in window row 5 while its memory-variable products issue
  vep_lane_schedule schedule (
    .at              (at),
    .held            (held_s),
    .halo_operand    (halo_operand),
    .dm_z_txz        (dm_z_txz),
    .dp_z_tzz        (dp_z_tzz),
    .exx             (exx),
    .ezz             (ezz),
    .dp_z_vx         (dp_z_vx_narrow),
    .dp_x_vz         (dp_x_vz),
    .strain_term     (strain_term),
    .memory_n        (~memory_carry_q),
    .cvx             (cvx),
    .cvz             (cvz),
    .cp              (cp),
    .cs              (cs),
    .rp              (rp),
    .rs              (rs),
    .recursion       (recursion),
    .strain          (strain),
    .multiplicand    (lane_multiplicand),
    .coefficient     (lane_coefficient),
    .accumulate      (lane_accumulate),
    .subtract_double (lane_subtract),
    .base_store      (lane_store)
  );

  // Lanes A and D keep a stored base for the strain terms and elastic
  // increments; the sums of lanes B and C take two products in a row.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam bit STORED_BASE = (lane == 0) || (lane == 3);

    logic base_clk;

    if (STORED_BASE) begin : g_base_gate
      vep_clock_gate base_gate (
        .clk         (clk),
        .enable      ((go && lane_store[lane]) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
      );
    end else begin : g_no_base
      assign base_clk = 1'b0;
    end

    vep_lane #(
      .STORED_BASE (STORED_BASE)
    ) lane_unit (
      .clk             (pipeline_clk),
      .base_clk        (base_clk),
      .multiplicand    (lane_multiplicand[lane]),
      .coefficient     (lane_coefficient[lane]),
      .accumulate      (lane_accumulate[lane]),
      .subtract_double (lane_subtract[lane]),
      .result          (lane_result[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Narrowing of lane A (velocities, strain terms) and lane D (elastic)
  // ---------------------------------------------------------------------------

  logic [23:0] velocity_clamped;
  logic        velocity_round;
  logic [23:0] elastic_clamped;
  logic        elastic_round;
  logic        strain_clk;
  logic        elastic_clk;
  logic [24:0] strain_n_q;
  logic [24:0] elastic_n_q;

  vep_requant #(
    .INPUT_WIDTH  (44),
    .SHIFT_WIDTH  (6),
    .MAX_SHIFT    (47),
    .OUTPUT_WIDTH (24)
  ) strain_narrow (
    .value    (lane_result[0]),
    .shift    (velocity_shift),
    .clamped  (velocity_clamped),
    .round_up (velocity_round)
  );

  vep_requant #(
    .INPUT_WIDTH  (44),
    .SHIFT_WIDTH  (6),
    .MAX_SHIFT    (47),
    .OUTPUT_WIDTH (24)
  ) elastic_narrow (
    .value    (lane_result[3]),
    .shift    (elastic_shift),
    .clamped  (elastic_clamped),
    .round_up (elastic_round)
  );

  // Lane A results are narrowed in phases 3, 4 (velocities) and 6, 7, 1
  // (strain terms), lane D results in phases 0, 1, 2; each value stays until
  // the next one replaces it. Both registers hold the complement, since the
  // kit's flops have an inverted output only.
  vep_clock_gate strain_gate (
    .clk         (clk),
    .enable      ((go && (at[3] || at[4] || at[6] || at[7] || at[1])) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (strain_clk)
  );

  vep_clock_gate elastic_gate (
    .clk         (clk),
    .enable      ((go && (at[0] || at[1] || at[2])) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (elastic_clk)
  );

  always_ff @(posedge strain_clk) begin
    strain_n_q <= ~{velocity_round, velocity_clamped};
  end

  always_ff @(posedge elastic_clk) begin
    elastic_n_q <= ~{elastic_round, elastic_clamped};
  end

  assign velocity_increment = ~strain_n_q;
  assign strain_term        = ~strain_n_q;
  assign elastic            = ~elastic_n_q;

  // ---------------------------------------------------------------------------
  // Memory variables, stresses and results
  // ---------------------------------------------------------------------------

  vep_stress stress (
    .clk              (clk),
    .go               (go),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .relaxation_shift (relaxation_shift),
    .lane_result      (lane_result),
    .elastic          (elastic),
    .txx_s            (txx_s),
    .tzz_s            (tzz_s),
    .txz_s            (txz_s),
    .vx_s             (vx_s_late),
    .vz_s             (vz_s_late),
    .held_early       (held_s),
    .held_late        (held_s_late),
    .valid_late       (result_row_valid),
    .result_valid     (result_valid),
    .result_low       (result_low),
    .result_high      (result_high)
  );

endmodule
