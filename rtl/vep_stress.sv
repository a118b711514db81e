// ============================================================================
// vep_stress.sv
// Memory variables, stress sums and result registers
// ============================================================================

module vep_stress (
  input  logic               clk,
  input  logic               go,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [4:0]         relaxation_shift,

  // Lane results and the narrowed elastic increment {round_up, clamped}
  input  logic [3:0][43:0]   lane_result,
  input  logic [24:0]        elastic,

  // Row S: old stresses in window row 5, new velocities in row 6
  input  logic signed [23:0] txx_s,
  input  logic signed [23:0] tzz_s,
  input  logic signed [23:0] txz_s,
  input  logic [23:0]        vx_s,
  input  logic [23:0]        vz_s,
  input  logic               held_early,
  input  logic               held_late,
  input  logic               valid_late,

  output logic               result_valid,
  output logic [131:0]       result_low,
  output logic [131:0]       result_high
);

  localparam int LANE_A = 0;
  localparam int LANE_B = 1;
  localparam int LANE_C = 2;
  localparam int LANE_D = 3;

  logic [7:0] at;

  vep_phase_ring ring (
    .clk     (clk),
    .reset_n (reset_n),
    .at      (at)
  );

  // ---------------------------------------------------------------------------
  // Old stress plus elastic increment, for txx, tzz, txz in phases 1, 2, 3
  // ---------------------------------------------------------------------------

  logic signed [23:0] stress_old;
  logic signed [25:0] stress_extended;
  logic signed [24:0] stress_elastic;

  always_comb begin
    if (at[1]) begin
      stress_old = txx_s;
    end else if (at[2]) begin
      stress_old = tzz_s;
    end else begin
      stress_old = txz_s;
    end
  end

  assign stress_extended = {25'(stress_old), 1'b1} + {25'($signed(elastic[23:0])), elastic[24]};
  assign stress_elastic  = held_early ? 25'(stress_old) : stress_extended[25:1];

  logic signed [24:0] elastic_sum_q [3];

  for (genvar component = 0; component < 3; component++) begin : g_elastic
    logic               load_clk;
    logic signed [24:0] value;

    vep_clock_gate gate (
      .clk         (clk),
      .enable      ((go && at[component + 1]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      value <= stress_elastic;
    end

    assign elastic_sum_q[component] = value;
  end

  // ---------------------------------------------------------------------------
  // Memory variables and their sum, for txx, tzz, txz in phases 2, 4, 6
  // ---------------------------------------------------------------------------

  logic [43:0]        mechanism_result [3];
  logic signed [15:0] memory_clamped [3];
  logic               memory_round [3];
  logic signed [15:0] memory_new [3];

  // Lanes B and C carry mechanisms 0 and 1; mechanism 2 of txx is on lane A
  assign mechanism_result[0] = lane_result[LANE_B];
  assign mechanism_result[1] = lane_result[LANE_C];
  assign mechanism_result[2] = at[2] ? lane_result[LANE_A] : lane_result[LANE_D];

  // nrs(x, 17, 16): the quotient fits when bits 43 to 32 agree, and the
  // increment is kept apart so that the sum below takes it as a carry. The
  // sum of a held cell is rc * 2^16 (no strain product), so rc is bits 31 to
  // 16; the stress sum ignores the memory variables of a held cell.
  logic held_memory;

  assign held_memory = at[2] ? held_early : held_late;

  for (genvar mechanism = 0; mechanism < 3; mechanism++) begin : g_round
    logic [43:0] value;
    logic        fits;
    logic        at_maximum;

    assign value      = mechanism_result[mechanism];
    assign fits       = (&value[43:32]) || !(|value[43:32]);
    assign at_maximum = !value[32] && (&value[31:17]);

    always_comb begin
      if (fits) begin
        memory_clamped[mechanism] = value[32:17];
      end else if (value[43]) begin
        memory_clamped[mechanism] = 16'h8000;
      end else begin
        memory_clamped[mechanism] = 16'h7fff;
      end
    end

    assign memory_round[mechanism] = value[16] && (!value[43] || (|value[15:0])) && fits && !at_maximum;
    assign memory_new[mechanism]   = held_memory ? value[31:16]
                                   : memory_clamped[mechanism] + 16'(memory_round[mechanism]);
  end

  logic signed [17:0] memory_sum;

  assign memory_sum = 18'(memory_clamped[0]) + 18'(memory_clamped[1]) + 18'(memory_clamped[2])
                    + 18'(memory_round[0]) + 18'(memory_round[1]) + 18'(memory_round[2]);

  // The result registers of this unit hold the complement: the kit's flops
  // have an inverted output only, so the true value needs no inverter.
  logic [15:0]        memory_q [3][3];
  logic signed [17:0] memory_sum_q;

  for (genvar component = 0; component < 3; component++) begin : g_memory
    logic load_clk;

    vep_clock_gate gate (
      .clk         (clk),
      .enable      ((go && at[2 * component + 2]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    for (genvar mechanism = 0; mechanism < 3; mechanism++) begin : g_mechanism
      logic [15:0] value_n;

      always_ff @(posedge load_clk) begin
        value_n <= ~memory_new[mechanism];
      end

      assign memory_q[component][mechanism] = ~value_n;
    end
  end

  logic sum_clk;

  vep_clock_gate sum_gate (
    .clk         (clk),
    .enable      ((go && (at[2] || at[4] || at[6])) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    memory_sum_q <= memory_sum;
  end

  // ---------------------------------------------------------------------------
  // Stresses, for txx, tzz, txz in phases 3, 5, 7
  // ---------------------------------------------------------------------------

  logic signed [23:0] relaxation_clamped;
  logic               relaxation_round;

  vep_requant #(
    .INPUT_WIDTH  (18),
    .SHIFT_WIDTH  (5),
    .MAX_SHIFT    (31),
    .OUTPUT_WIDTH (24)
  ) relaxation_narrow (
    .value    (memory_sum_q),
    .shift    (relaxation_shift),
    .clamped  (relaxation_clamped),
    .round_up (relaxation_round)
  );

  logic signed [24:0] elastic_sum;
  logic               held;
  logic signed [26:0] stress_extended_sum;
  logic signed [25:0] stress_sum;
  logic signed [23:0] stress_new;

  always_comb begin
    if (at[3]) begin
      elastic_sum = elastic_sum_q[0];
    end else if (at[5]) begin
      elastic_sum = elastic_sum_q[1];
    end else begin
      elastic_sum = elastic_sum_q[2];
    end
  end

  // Row S reaches window row 6 after phase 3
  assign held = at[3] ? held_early : held_late;

  assign stress_extended_sum = {26'(elastic_sum), 1'b1}
                             + {held ? 26'd0 : 26'(relaxation_clamped), relaxation_round && !held};
  assign stress_sum          = stress_extended_sum[26:1];

  always_comb begin
    if (stress_sum > 26'sd8388607) begin
      stress_new = 24'h7fffff;
    end else if (stress_sum < -26'sd8388608) begin
      stress_new = 24'h800000;
    end else begin
      stress_new = stress_sum[23:0];
    end
  end

  logic [23:0] stress_q [3];
  logic        stress_clk [3];

  for (genvar component = 0; component < 3; component++) begin : g_stress
    logic [23:0] value_n;

    vep_clock_gate gate (
      .clk         (clk),
      .enable      ((go && at[2 * component + 3]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (stress_clk[component])
    );

    always_ff @(posedge stress_clk[component]) begin
      value_n <= ~stress_new;
    end

    assign stress_q[component] = ~value_n;
  end

  // ---------------------------------------------------------------------------
  // Hold of the txx memory variables and the row valid bit
  // ---------------------------------------------------------------------------

  // The txx memory variables are formed in phase 2, too early to stay in
  // place until the last insertion, so they are copied with the last stress.
  logic [15:0] memory_hold_q [3];
  logic        result_valid_q;

  always_ff @(posedge stress_clk[2]) begin
    for (int mechanism = 0; mechanism < 3; mechanism++) begin
      memory_hold_q[mechanism] <= memory_q[0][mechanism];
    end
    if (!reset_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= valid_late;
    end
  end

  assign result_valid = result_valid_q;
  assign result_low   = {memory_hold_q[0][11:0], stress_q[2], stress_q[1], stress_q[0], vz_s, vx_s};
  assign result_high  = {memory_q[2][2], memory_q[2][1], memory_q[2][0],
                         memory_q[1][2], memory_q[1][1], memory_q[1][0],
                         memory_hold_q[2], memory_hold_q[1], memory_hold_q[0][15:12]};

endmodule
