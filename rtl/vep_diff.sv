// ============================================================================
// vep_diff.sv
// Fourth-order differences and operand narrowing
// ============================================================================

// Narrowed operands are kept as {round_up, clamped}.
module vep_diff (
  input  logic               clk,
  input  logic               pipeline_clk,
  input  logic               go,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [4:0]         halo_shift,
  input  logic [4:0]         window_shift,

  // Halo capture registers
  input  logic signed [23:0] previous,
  input  logic signed [23:0] next,
  input  logic signed [23:0] previous2,
  input  logic signed [23:0] next2,

  // Own values of rows V and S
  input  logic signed [23:0] txx_v,
  input  logic signed [23:0] txz_v,
  input  logic signed [23:0] vx_s,
  input  logic signed [23:0] vz_s,
  input  logic signed [23:0] vx_v,

  // Window rows, zero outside the strip of the row formed
  input  logic [4:1][23:0]   txz_of_v,
  input  logic [3:0][23:0]   tzz_of_v,
  input  logic [6:3][23:0]   nvz_of_s,
  input  logic [5:3][23:0]   nvx_of_s,

  // Dp_z(vx') of row S from the velocity stage
  input  logic signed [29:0] dp_z_vx,

  output logic [24:0]        halo_operand,
  output logic [24:0]        exx,
  output logic [24:0]        dp_x_vz,
  output logic [24:0]        dm_z_txz,
  output logic [24:0]        dp_z_tzz,
  output logic [24:0]        ezz,
  output logic [24:0]        dp_z_vx_narrow,
  output logic signed [29:0] dp_z_vx_open,
  output logic signed [29:0] dp_z_vx_old
);

  logic [7:0] at;

  vep_phase_ring ring (
    .clk     (clk),
    .reset_n (reset_n),
    .at      (at)
  );

  // (27 a + b - c), or its negative, as five carry-save terms and one
  // carry-propagate add. Each complemented term needs a plus one, which goes
  // into the free low bits of the carry rows.
  function automatic logic signed [29:0] combine(input logic signed [24:0] a,
                                                 input logic signed [29:0] b,
                                                 input logic signed [29:0] c,
                                                 input logic               negate);
    logic [29:0] term [5];
    logic [29:0] sum1;
    logic [29:0] carry1;
    logic [29:0] sum2;
    logic [29:0] carry2;
    logic [29:0] sum3;
    logic [29:0] carry3;
    term[0] = (30'(a) << 5) ^ {30{negate}};
    term[1] = (30'(a) << 2) ^ {30{~negate}};
    term[2] = 30'(a) ^ {30{~negate}};
    term[3] = b ^ {30{negate}};
    term[4] = c ^ {30{~negate}};
    sum1    = term[0] ^ term[1] ^ term[2];
    carry1  = (((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1) | 30'd1;
    sum2    = sum1 ^ carry1 ^ term[3];
    carry2  = (((sum1 & carry1) | (sum1 & term[3]) | (carry1 & term[3])) << 1) | 30'd1;
    sum3    = sum2 ^ carry2 ^ term[4];
    carry3  = (((sum2 & carry2) | (sum2 & term[4]) | (carry2 & term[4])) << 1) | {29'd0, ~negate};
    return sum3 + carry3;
  endfunction

  // ---------------------------------------------------------------------------
  // Halo differences: Dp_x(txx), Dm_x(txz), Dm_x(vx'), Dp_x(vz')
  // ---------------------------------------------------------------------------

  // A forward difference is 27 (next - own) + previous - next2 and a backward
  // one previous2 - 27 (previous - own) - next, the negative of the same form
  // with the neighbours swapped.
  logic               backward;
  logic signed [23:0] own;
  logic signed [23:0] near;
  logic signed [23:0] far;

  always_comb begin
    backward = at[6] || at[7];
    if (at[5]) begin
      own = txx_v;
    end else if (at[6]) begin
      own = txz_v;
    end else if (at[7]) begin
      own = vx_s;
    end else begin
      own = vz_s;
    end
    near = backward ? previous : next;
    far  = backward ? next : previous;
  end

  logic signed [24:0] halo_a_q;
  logic signed [23:0] halo_w_q;
  logic               backward_q;

  always_ff @(posedge pipeline_clk) begin
    halo_a_q   <= 25'(near) - 25'(own);
    halo_w_q   <= far;
    backward_q <= backward;
  end

  logic signed [29:0] halo_late;
  logic signed [29:0] halo_difference_q;

  assign halo_late = backward_q ? 30'(previous2) : 30'(next2);

  always_ff @(posedge pipeline_clk) begin
    halo_difference_q <= combine(halo_a_q, 30'(halo_w_q), halo_late, backward_q);
  end

  logic signed [23:0] halo_clamped;
  logic               halo_round;

  vep_requant #(
    .INPUT_WIDTH  (30),
    .SHIFT_WIDTH  (5),
    .MAX_SHIFT    (31),
    .OUTPUT_WIDTH (24)
  ) halo_narrow (
    .value    (halo_difference_q),
    .shift    (halo_shift),
    .clamped  (halo_clamped),
    .round_up (halo_round)
  );

  // Registers that feed other units hold the complement: the kit's flops
  // have an inverted output only, so the true value then needs no inverter.
  logic [24:0] halo_n_q;

  always_ff @(posedge pipeline_clk) begin
    halo_n_q <= ~{halo_round, halo_clamped};
  end

  assign halo_operand = ~halo_n_q;

  // ---------------------------------------------------------------------------
  // Window differences: Dm_z(txz), Dp_z(tzz), Dm_z(vz'), Dp_z(vx')
  // ---------------------------------------------------------------------------

  // D = 27 (f2 - f1) - (f3 - f0); f3 of Dp_z(vx') is the new vx of row V,
  // which is left open here and added by the velocity stage.
  logic signed [23:0] f0;
  logic signed [23:0] f1;
  logic signed [23:0] f2;
  logic signed [23:0] f3;

  always_comb begin
    f0 = nvx_of_s[5];
    f1 = nvx_of_s[4];
    f2 = nvx_of_s[3];
    f3 = vx_v;
    if (at[5]) begin
      f0 = txz_of_v[4];
      f1 = txz_of_v[3];
      f2 = txz_of_v[2];
      f3 = txz_of_v[1];
    end else if (at[6]) begin
      f0 = tzz_of_v[3];
      f1 = tzz_of_v[2];
      f2 = tzz_of_v[1];
      f3 = tzz_of_v[0];
    end else if (at[7]) begin
      f0 = nvz_of_s[6];
      f1 = nvz_of_s[5];
      f2 = nvz_of_s[4];
      f3 = nvz_of_s[3];
    end else if (at[0]) begin
      f3 = 24'd0;
    end
  end

  logic signed [24:0] window_a_q;
  logic signed [24:0] window_b_q;

  always_ff @(posedge pipeline_clk) begin
    window_a_q <= 25'(f2) - 25'(f1);
    window_b_q <= 25'(f3) - 25'(f0);
  end

  logic signed [29:0] window_difference_q;

  always_ff @(posedge pipeline_clk) begin
    window_difference_q <= combine(window_a_q, 30'd0, 30'(window_b_q), 1'b0);
  end

  logic signed [23:0] window_clamped;
  logic               window_round;

  vep_requant #(
    .INPUT_WIDTH  (30),
    .SHIFT_WIDTH  (5),
    .MAX_SHIFT    (31),
    .OUTPUT_WIDTH (24)
  ) window_narrow (
    .value    (at[5] ? dp_z_vx : window_difference_q),
    .shift    (window_shift),
    .clamped  (window_clamped),
    .round_up (window_round)
  );

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  // exx, Dp_x(vz'), Dm_z(txz), Dp_z(tzz), ezz and Dp_z(vx'), each loaded in
  // the phase its narrowing completes
  logic [24:0] operand_q [6];
  logic [7:0]  load_at [6];
  logic [24:0] operand_in [6];

  assign load_at[0] = 8'b0000_0010;
  assign load_at[1] = 8'b0000_0100;
  assign load_at[2] = 8'b1000_0000;
  assign load_at[3] = 8'b0000_0001;
  assign load_at[4] = 8'b0000_0010;
  assign load_at[5] = 8'b0010_0000;

  assign operand_in[0] = {halo_round, halo_clamped};
  assign operand_in[1] = {halo_round, halo_clamped};
  assign operand_in[2] = {window_round, window_clamped};
  assign operand_in[3] = {window_round, window_clamped};
  assign operand_in[4] = {window_round, window_clamped};
  assign operand_in[5] = {window_round, window_clamped};

  for (genvar index = 0; index < 6; index++) begin : g_operand
    logic        load_clk;
    logic [24:0] operand_n;

    vep_clock_gate gate (
      .clk         (clk),
      .enable      ((go && |(at & load_at[index])) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      operand_n <= ~operand_in[index];
    end

    assign operand_q[index] = ~operand_n;
  end

  assign exx            = operand_q[0];
  assign dp_x_vz        = operand_q[1];
  assign dm_z_txz       = operand_q[2];
  assign dp_z_tzz       = operand_q[3];
  assign ezz            = operand_q[4];
  assign dp_z_vx_narrow = operand_q[5];

  // Dp_z(vx') without the term of row V, and with the old vx of row V in its
  // place, for the velocity stage
  logic [29:0] open_n_q;
  logic [29:0] old_n_q;

  always_ff @(posedge pipeline_clk) begin
    if (at[2]) begin
      open_n_q <= ~window_difference_q;
    end
    if (at[3]) begin
      old_n_q <= ~window_difference_q;
    end
  end

  assign dp_z_vx_open = ~open_n_q;
  assign dp_z_vx_old  = ~old_n_q;

endmodule
