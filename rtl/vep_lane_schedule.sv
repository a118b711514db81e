// ============================================================================
// vep_lane_schedule.sv
// Lane operand selection and accumulator control by phase
// ============================================================================

// Lane A forms the velocity and strain-term products, lane D the elastic
// increments, and lanes B, C and A or D the memory-variable products of
// mechanisms 0, 1 and 2. Narrowed operands arrive as {round_up, clamped}.
module vep_lane_schedule (
  input  logic [7:0]       at,
  input  logic             held,

  // Narrowed operands
  input  logic [24:0]      halo_operand,
  input  logic [24:0]      dm_z_txz,
  input  logic [24:0]      dp_z_tzz,
  input  logic [24:0]      exx,
  input  logic [24:0]      ezz,
  input  logic [24:0]      dp_z_vx,
  input  logic [24:0]      dp_x_vz,
  input  logic [24:0]      strain_term,

  // Complemented memory variables of row S {rxz2 .. rxx0}
  input  logic [143:0]     memory_n,

  // Coefficients and mechanism constants of row S
  input  logic [16:0]      cvx,
  input  logic [16:0]      cvz,
  input  logic [16:0]      cp,
  input  logic [16:0]      cs,
  input  logic [16:0]      rp,
  input  logic [16:0]      rs,
  input  logic [2:0][17:0] recursion,
  input  logic [2:0][17:0] strain,

  output logic [3:0][23:0] multiplicand,
  output logic [3:0][17:0] coefficient,
  output logic [3:0]       accumulate,
  output logic [3:0]       subtract_double,
  output logic [3:0]       base_store
);

  localparam int LANE_A = 0;
  localparam int LANE_B = 1;
  localparam int LANE_C = 2;
  localparam int LANE_D = 3;

  // ---------------------------------------------------------------------------
  // Saturating operand sum: ox, oz, div and exz
  // ---------------------------------------------------------------------------

  logic [24:0] first;
  logic [24:0] second;

  always_comb begin
    if (at[0]) begin
      first  = halo_operand;
      second = dm_z_txz;
    end else if (at[1]) begin
      first  = halo_operand;
      second = dp_z_tzz;
    end else if (at[2] || at[4]) begin
      first  = exx;
      second = ezz;
    end else begin
      first  = dp_z_vx;
      second = dp_x_vz;
    end
  end

  logic signed [25:0] total;
  logic signed [23:0] operand_sum;

  assign total = 26'($signed(first[23:0])) + 26'($signed(second[23:0]))
               + 26'(first[24]) + 26'(second[24]);

  always_comb begin
    if (total > 26'sd8388607) begin
      operand_sum = 24'h7fffff;
    end else if (total < -26'sd8388608) begin
      operand_sum = 24'h800000;
    end else begin
      operand_sum = total[23:0];
    end
  end

  // Operands that go to a lane as they are. The increment cannot overflow.
  logic [23:0] exx_value;
  logic [23:0] ezz_value;
  logic [23:0] strain_value;

  assign exx_value    = exx[23:0] + 24'(exx[24]);
  assign ezz_value    = ezz[23:0] + 24'(ezz[24]);
  assign strain_value = strain_term[23:0] + 24'(strain_term[24]);

  // ---------------------------------------------------------------------------
  // Memory-variable operands
  // ---------------------------------------------------------------------------

  // A held cell keeps its memory variables: the recursion coefficient becomes
  // 2^16 and the strain coefficient 0, and the stress unit takes rc from bits
  // 31 to 16 of the sum.
  function automatic logic [23:0] memory_operand(input logic [15:0] value);
    return {{8{value[15]}}, value};
  endfunction

  logic [15:0]      rxx [3];
  logic [15:0]      rzz [3];
  logic [15:0]      rxz [3];
  logic [2:0][17:0] recursion_used;
  logic [2:0][17:0] strain_used;

  for (genvar mechanism = 0; mechanism < 3; mechanism++) begin : g_mechanism
    assign rxx[mechanism]            = ~memory_n[16*mechanism +: 16];
    assign rzz[mechanism]            = ~memory_n[48 + 16*mechanism +: 16];
    assign rxz[mechanism]            = ~memory_n[96 + 16*mechanism +: 16];
    assign recursion_used[mechanism] = held ? 18'd65536 : recursion[mechanism];
    assign strain_used[mechanism]    = held ? 18'd0 : strain[mechanism];
  end

  // ---------------------------------------------------------------------------
  // Lane A: velocities, strain terms, mechanism 2 of txx
  // ---------------------------------------------------------------------------

  // The operand sum joins at the last select, since it is the late input
  logic        sum_a;
  logic [23:0] operand_a;

  assign sum_a = at[0] || at[1] || at[2] || at[6];

  always_comb begin
    if (at[3]) begin
      operand_a = ezz_value;
    end else if (at[4]) begin
      operand_a = exx_value;
    end else if (at[5]) begin
      operand_a = memory_operand(rxx[2]);
    end else begin
      operand_a = strain_value;
    end
  end

  assign multiplicand[LANE_A] = sum_a ? operand_sum : operand_a;

  logic [17:0] coefficient_a;

  always_comb begin
    if (at[0]) begin
      coefficient_a = {1'b0, cvx};
    end else if (at[1]) begin
      coefficient_a = {1'b0, cvz};
    end else if (at[2]) begin
      coefficient_a = {1'b0, rp};
    end else if (at[5]) begin
      coefficient_a = recursion_used[2];
    end else if (at[7]) begin
      coefficient_a = strain_used[2];
    end else begin
      coefficient_a = {1'b0, rs};
    end
  end

  assign coefficient[LANE_A] = coefficient_a;

  assign accumulate[LANE_A]      = at[3] || at[4] || at[7];
  assign subtract_double[LANE_A] = at[3] || at[4];

  // ---------------------------------------------------------------------------
  // Lanes B and C: mechanisms 0 and 1 of every stress
  // ---------------------------------------------------------------------------

  logic strain_phase;

  assign strain_phase = at[1] || at[3] || at[7];

  for (genvar mechanism = 0; mechanism < 2; mechanism++) begin : g_mechanism_lane
    localparam int LANE = LANE_B + mechanism;

    logic [23:0] memory_value;

    always_comb begin
      if (at[0]) begin
        memory_value = memory_operand(rzz[mechanism]);
      end else if (at[2]) begin
        memory_value = memory_operand(rxz[mechanism]);
      end else begin
        memory_value = memory_operand(rxx[mechanism]);
      end
    end

    assign multiplicand[LANE]    = strain_phase ? strain_value : memory_value;
    assign coefficient[LANE]     = strain_phase ? strain_used[mechanism] : recursion_used[mechanism];
    assign accumulate[LANE]      = strain_phase;
    assign subtract_double[LANE] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Lane D: elastic increments, mechanism 2 of tzz and txz
  // ---------------------------------------------------------------------------

  logic        sum_d;
  logic [23:0] operand_d;

  assign sum_d = at[4] || at[7];

  always_comb begin
    if (at[5]) begin
      operand_d = ezz_value;
    end else if (at[6]) begin
      operand_d = exx_value;
    end else if (at[0]) begin
      operand_d = memory_operand(rzz[2]);
    end else if (at[2]) begin
      operand_d = memory_operand(rxz[2]);
    end else begin
      operand_d = strain_value;
    end
  end

  assign multiplicand[LANE_D] = sum_d ? operand_sum : operand_d;

  logic [17:0] coefficient_d;

  always_comb begin
    if (at[4]) begin
      coefficient_d = {1'b0, cp};
    end else if (at[0] || at[2]) begin
      coefficient_d = recursion_used[2];
    end else if (at[1] || at[3]) begin
      coefficient_d = strain_used[2];
    end else begin
      coefficient_d = {1'b0, cs};
    end
  end

  assign coefficient[LANE_D] = coefficient_d;

  assign accumulate[LANE_D]      = at[5] || at[6] || at[1] || at[3];
  assign subtract_double[LANE_D] = at[5] || at[6];

  // ---------------------------------------------------------------------------
  // Base stores, two cycles after the issue of a stored product
  // ---------------------------------------------------------------------------

  // Lanes B and C take the result of the cycle before as their base

  assign base_store[LANE_A] = at[4] || at[7];
  assign base_store[LANE_B] = 1'b0;
  assign base_store[LANE_C] = 1'b0;
  assign base_store[LANE_D] = at[6] || at[2] || at[4];

endmodule
