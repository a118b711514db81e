// ============================================================================
// vep_coefficient.sv
// Per-cell coefficients on one shared multiplier
// ============================================================================

module vep_coefficient (
  input  logic         clk,
  input  logic         pipeline_clk,
  input  logic         go,
  input  logic         reset_n,
  input  logic         scan_en,

  // Parameters {ts, tp, sm, pm, bz, bx} and the time steps of rows V and S
  input  logic [95:0]  parameters,
  input  logic [15:0]  time_step_v,
  input  logic [15:0]  time_step_s,

  output logic [16:0]  cvx,
  output logic [16:0]  cvz,
  output logic [16:0]  cp,
  output logic [16:0]  cs,
  output logic [16:0]  rp,
  output logic [16:0]  rs
);

  logic [7:0] at;

  vep_phase_ring ring (
    .clk     (clk),
    .reset_n (reset_n),
    .at      (at)
  );

  logic [15:0] bx;
  logic [15:0] bz;
  logic [15:0] pm;
  logic [15:0] sm;
  logic [15:0] tp;
  logic [15:0] ts;

  assign bx = parameters[15:0];
  assign bz = parameters[31:16];
  assign pm = parameters[47:32];
  assign sm = parameters[63:48];
  assign tp = parameters[79:64];
  assign ts = parameters[95:80];

  // ---------------------------------------------------------------------------
  // Operands by phase
  // ---------------------------------------------------------------------------

  logic [15:0] first;
  logic [15:0] second;

  always_comb begin
    first  = sm;
    second = time_step_s;
    if (at[4]) begin
      first  = bx;
      second = time_step_v;
    end else if (at[5]) begin
      first  = bz;
      second = time_step_v;
    end else if (at[6]) begin
      first  = pm;
      second = tp;
    end else if (at[7]) begin
      second = ts;
    end else if (at[0]) begin
      first  = pm;
    end
  end

  // ---------------------------------------------------------------------------
  // Product with the rounding bias of nrs(p, 14, 18)
  // ---------------------------------------------------------------------------

  logic [31:0] tree_sum;
  logic [31:0] tree_carry;

  // Both operands are unsigned, so the biased product is below 2^32
  vep_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .UNSIGNED           (1'b1),
    .WIDTH              (32),
    .ADDEND             (32'd8192)
  ) array (
    .multiplicand (first),
    .multiplier   (second),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  logic [31:0] sum_q;
  logic [31:0] carry_q;

  always_ff @(posedge pipeline_clk) begin
    sum_q   <= tree_sum;
    carry_q <= tree_carry;
  end

  logic [31:0] biased;
  logic [16:0] rounded;

  assign biased  = sum_q + carry_q;
  assign rounded = biased[31] ? 17'h1ffff : biased[30:14];

  // ---------------------------------------------------------------------------
  // Coefficient registers, each loaded one cycle after its operands
  // ---------------------------------------------------------------------------

  // Registers that feed other units hold the complement: the kit's flops
  // have an inverted output only, so the true value then needs no inverter.

  logic [16:0] coefficient_q [6];
  logic [7:0]  load_at [6];

  assign load_at[0] = 8'b0010_0000;
  assign load_at[1] = 8'b0100_0000;
  assign load_at[2] = 8'b1000_0000;
  assign load_at[3] = 8'b0000_0001;
  assign load_at[4] = 8'b0000_0010;
  assign load_at[5] = 8'b0000_0100;

  for (genvar index = 0; index < 6; index++) begin : g_coefficient
    logic        load_clk;
    logic [16:0] value_n;

    vep_clock_gate gate (
      .clk         (clk),
      .enable      ((go && |(at & load_at[index])) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      value_n <= ~rounded;
    end

    assign coefficient_q[index] = ~value_n;
  end

  assign cvx = coefficient_q[0];
  assign cvz = coefficient_q[1];
  assign rp  = coefficient_q[2];
  assign rs  = coefficient_q[3];
  assign cp  = coefficient_q[4];
  assign cs  = coefficient_q[5];

endmodule
