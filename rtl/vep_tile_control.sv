// ============================================================================
// vep_tile_control.sv
// Tile chains, slot phase, configuration sets and shifts
// ============================================================================

module vep_tile_control (
  input  logic                 clk,
  input  logic                 pipeline_clk,
  input  logic                 scan_en,

  // Chains
  input  logic                 south_rst_n,
  output logic                 north_rst_n,
  input  logic [3:0]           south_position,
  output logic [3:0]           north_position,
  input  logic [7:0]           south_control,
  output logic [7:0]           north_control,
  input  logic [23:0]          south_config,
  output logic [23:0]          north_config,

  // Slot state
  output logic                 reset_n,
  output logic [2:0]           phase,
  output logic                 go,
  output logic [6:0]           attributes,

  // Position
  output logic [1:0]           row,
  output logic [1:0]           x,

  // Attributes of z-window rows 2 to 6
  input  logic [6:2]           row_set,
  input  logic [6:2]           row_first,
  input  logic [6:2]           row_last,

  // Configuration of the rows that use it
  output logic [2:0][17:0]     recursion,
  output logic [2:0][17:0]     strain,
  output logic [15:0]          time_step_v,
  output logic [15:0]          time_step_s,
  output logic                 held_v,
  output logic                 held_s,
  output logic                 held_s_late,

  // Shift amounts, one cycle ahead of their use
  output logic [4:0]           halo_shift,
  output logic [4:0]           window_shift,
  output logic [5:0]           velocity_shift,
  output logic [5:0]           elastic_shift,
  output logic [4:0]           relaxation_shift
);

  // ---------------------------------------------------------------------------
  // Reset alignment
  // ---------------------------------------------------------------------------

  logic       reset_chain_q;
  logic [2:0] reset_delay_q;

  always_ff @(posedge clk) begin
    reset_chain_q <= south_rst_n;
    reset_delay_q <= {reset_delay_q[1:0], reset_chain_q};
  end

  assign north_rst_n = reset_chain_q;

  // Tile row j waits 3 - j more cycles, so every row leaves reset together
  always_comb begin
    case (row)
      2'd0:    reset_n = reset_delay_q[2];
      2'd1:    reset_n = reset_delay_q[1];
      2'd2:    reset_n = reset_delay_q[0];
      default: reset_n = reset_chain_q;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Position
  // ---------------------------------------------------------------------------

  logic [3:0] position_q;
  logic [3:0] north_position_q;

  // Both registers load from the port, so tile row 3 holds its position four
  // cycles after power-up, before the first reset can reach its delay tap.
  always_ff @(posedge clk) begin
    position_q       <= south_position;
    north_position_q <= {south_position[3:2] + 2'd1, south_position[1:0]};
  end

  assign north_position = north_position_q;
  assign row            = position_q[3:2];
  assign x              = position_q[1:0];

  // ---------------------------------------------------------------------------
  // Slot phase and control chain
  // ---------------------------------------------------------------------------

  logic [2:0] phase_q;
  logic [7:0] control_q;
  logic       go_q;
  logic [6:0] attributes_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q   <= 3'd0;
      control_q <= 8'd0;
      go_q      <= 1'b0;
    end else begin
      phase_q   <= phase_q + 3'd1;
      control_q <= south_control;
      if (phase_q == 3'd7) begin
        go_q <= control_q[0];
      end
    end
  end

  // The word is stable in phase 7 in every tile row, so it is sampled there
  // directly instead of through a 3 - j cycle delay line.
  always_ff @(posedge clk) begin
    if (phase_q == 3'd7) begin
      attributes_q <= control_q[7:1];
    end
  end

  assign phase         = phase_q;
  assign go            = go_q;
  assign attributes    = attributes_q;
  assign north_control = control_q;

  // ---------------------------------------------------------------------------
  // Configuration chain and sets
  // ---------------------------------------------------------------------------

  logic [23:0] config_q;
  logic        config_valid;
  logic        config_set;
  logic [3:0]  config_address;
  logic [17:0] config_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_q[23] <= 1'b0;
    end else begin
      config_q[23] <= south_config[23];
    end
    config_q[22:0] <= south_config[22:0];
  end

  assign north_config   = config_q;
  assign config_valid   = config_q[23];
  assign config_set     = config_q[22];
  assign config_address = config_q[21:18];
  assign config_data    = config_q[17:0];

  logic [17:0] word_q [2][10];
  logic [1:0]  boundary_rows_q [2];
  logic [3:0]  last_column_q [2];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar address = 0; address < 12; address++) begin : g_word
      localparam int WIDTH = (address < 10) ? 18 : (address == 10) ? 2 : 4;

      logic             write_clk;
      logic [WIDTH-1:0] word;

      vep_clock_gate gate (
        .clk         (clk),
        .enable      ((config_valid && config_set == set && config_address == address) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        word <= config_data[WIDTH-1:0];
      end

      if (address < 10) begin : g_full
        assign word_q[set][address] = word;
      end else if (address == 10) begin : g_rows
        assign boundary_rows_q[set] = word;
      end else begin : g_column
        assign last_column_q[set] = word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fields of the rows that use them
  // ---------------------------------------------------------------------------

  // Mechanism constants serve row S while it sits in window row 5, the time
  // step row V in row 2 and row S in row 4.
  for (genvar mechanism = 0; mechanism < 3; mechanism++) begin : g_mechanism
    assign recursion[mechanism] = word_q[row_set[5]][mechanism];
    assign strain[mechanism]    = word_q[row_set[5]][3 + mechanism];
  end

  assign time_step_v = word_q[row_set[2]][6][15:0];
  assign time_step_s = word_q[row_set[4]][6][15:0];

  // Held cells, at the edge columns and edge rows of the strip, for row V in
  // window row 3 and row S in rows 5 and 6
  logic [3:0] column;
  logic [6:2] held;

  assign column = row[0] ? {row, 2'd3 - x} : {row, x};

  for (genvar k = 3; k < 7; k++) begin : g_held
    if (k != 4) begin : g_used
      logic set;

      assign set     = row_set[k];
      assign held[k] = (word_q[set][9][16] && column == 4'd0)
                    || (word_q[set][9][17] && column == last_column_q[set])
                    || (boundary_rows_q[set][0] && row_first[k])
                    || (boundary_rows_q[set][1] && row_last[k]);
    end
  end

  assign held_v      = held[3];
  assign held_s      = held[5];
  assign held_s_late = held[6];

  // ---------------------------------------------------------------------------
  // Derived shifts, formed for the two sets in turn
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] clamp_shift(input logic signed [8:0] value,
                                             input logic [5:0]        limit);
    if (value < 0) begin
      return 6'd0;
    end else if (value > $signed({3'd0, limit})) begin
      return limit;
    end else begin
      return value[5:0];
    end
  endfunction

  function automatic logic signed [8:0] widen(input logic [5:0] value);
    return 9'($signed(value));
  endfunction

  // One set is formed per cycle, so a new set is ready within three cycles
  // of its last word.
  logic        derive_set_q;
  logic [17:0] scale_word [6:9];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      derive_set_q <= 1'b0;
    end else begin
      derive_set_q <= !derive_set_q;
    end
  end

  for (genvar address = 6; address < 10; address++) begin : g_scale
    assign scale_word[address] = word_q[derive_set_q][address];
  end

  logic [5:0]        e_vx;
  logic [5:0]        e_vz;
  logic [5:0]        e_txx;
  logic [5:0]        e_tzz;
  logic [5:0]        e_txz;
  logic [5:0]        e_r;
  logic [5:0]        q_v;
  logic [5:0]        q_s;
  logic [5:0]        q_r;
  logic signed [8:0] m_x;
  logic signed [8:0] m_z;
  logic signed [8:0] m_d;

  assign e_vx  = {scale_word[7][3:0], scale_word[6][17:16]};
  assign e_vz  = scale_word[7][9:4];
  assign e_txx = scale_word[7][15:10];
  assign e_tzz = {scale_word[8][3:0], scale_word[7][17:16]};
  assign e_txz = scale_word[8][9:4];
  assign e_r   = scale_word[8][15:10];
  assign q_v   = {scale_word[9][3:0], scale_word[8][17:16]};
  assign q_s   = scale_word[9][9:4];
  assign q_r   = scale_word[9][15:10];

  assign m_x = (widen(e_txx) > widen(e_txz)) ? widen(e_txx) : widen(e_txz);
  assign m_z = (widen(e_txz) > widen(e_tzz)) ? widen(e_txz) : widen(e_tzz);
  assign m_d = (widen(e_vx) > widen(e_vz)) ? widen(e_vx) : widen(e_vz);

  // {u_xz, u_zz, u_xx, k_th, k_xz, k_zz, k_xx, k_vz, k_vx,
  //  s_vz, s_vx, s_z_tzz, s_z_txz, s_x_txz, s_x_txx}
  logic [80:0] derived;

  assign derived[4:0]   = 5'(clamp_shift(9'sd4 + m_x - widen(e_txx), 6'd31));
  assign derived[9:5]   = 5'(clamp_shift(9'sd4 + m_x - widen(e_txz), 6'd31));
  assign derived[14:10] = 5'(clamp_shift(9'sd4 + m_z - widen(e_txz), 6'd31));
  assign derived[19:15] = 5'(clamp_shift(9'sd4 + m_z - widen(e_tzz), 6'd31));
  assign derived[24:20] = 5'(clamp_shift(9'sd4 + m_d - widen(e_vx), 6'd31));
  assign derived[29:25] = 5'(clamp_shift(9'sd4 + m_d - widen(e_vz), 6'd31));
  assign derived[35:30] = clamp_shift($signed({3'd0, q_v}) + widen(e_vx) - m_x, 6'd47);
  assign derived[41:36] = clamp_shift($signed({3'd0, q_v}) + widen(e_vz) - m_z, 6'd47);
  assign derived[47:42] = clamp_shift($signed({3'd0, q_s}) + widen(e_txx) - m_d, 6'd47);
  assign derived[53:48] = clamp_shift($signed({3'd0, q_s}) + widen(e_tzz) - m_d, 6'd47);
  assign derived[59:54] = clamp_shift($signed({3'd0, q_s}) + widen(e_txz) - m_d, 6'd47);
  assign derived[65:60] = clamp_shift($signed({3'd0, q_r}) + widen(e_r) - m_d, 6'd47);
  assign derived[70:66] = 5'(clamp_shift(widen(e_txx) - widen(e_r), 6'd31));
  assign derived[75:71] = 5'(clamp_shift(widen(e_tzz) - widen(e_r), 6'd31));
  assign derived[80:76] = 5'(clamp_shift(widen(e_txz) - widen(e_r), 6'd31));

  logic [4:0] s_x_txx [2];
  logic [4:0] s_x_txz [2];
  logic [4:0] s_z_txz [2];
  logic [4:0] s_z_tzz [2];
  logic [4:0] s_vx [2];
  logic [4:0] s_vz [2];
  logic [5:0] k_vx [2];
  logic [5:0] k_vz [2];
  logic [5:0] k_xx [2];
  logic [5:0] k_zz [2];
  logic [5:0] k_xz [2];
  logic [5:0] k_th [2];
  logic [4:0] u_xx [2];
  logic [4:0] u_zz [2];
  logic [4:0] u_xz [2];

  for (genvar set = 0; set < 2; set++) begin : g_derived
    logic        derive_clk;
    logic [80:0] derived_q;

    vep_clock_gate gate (
      .clk         (clk),
      .enable      ((derive_set_q == set) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (derive_clk)
    );

    always_ff @(posedge derive_clk) begin
      derived_q <= derived;
    end

    assign s_x_txx[set] = derived_q[4:0];
    assign s_x_txz[set] = derived_q[9:5];
    assign s_z_txz[set] = derived_q[14:10];
    assign s_z_tzz[set] = derived_q[19:15];
    assign s_vx[set]    = derived_q[24:20];
    assign s_vz[set]    = derived_q[29:25];
    assign k_vx[set]    = derived_q[35:30];
    assign k_vz[set]    = derived_q[41:36];
    assign k_xx[set]    = derived_q[47:42];
    assign k_zz[set]    = derived_q[53:48];
    assign k_xz[set]    = derived_q[59:54];
    assign k_th[set]    = derived_q[65:60];
    assign u_xx[set]    = derived_q[70:66];
    assign u_zz[set]    = derived_q[75:71];
    assign u_xz[set]    = derived_q[80:76];
  end

  // ---------------------------------------------------------------------------
  // Shift amounts by phase
  // ---------------------------------------------------------------------------

  // Each register is loaded in the cycle before its use with the shift of the
  // row that the unit works on then: row V sits in window row 2 before the
  // load edge and row S in row 4, 5 or 6 as the record ages. They hold the
  // complement, since the kit's flops have an inverted output only.
  logic [4:0] halo_shift_n_q;
  logic [4:0] window_shift_n_q;
  logic [5:0] velocity_shift_n_q;
  logic [5:0] elastic_shift_n_q;
  logic [4:0] relaxation_shift_n_q;

  always_ff @(posedge pipeline_clk) begin
    case (phase_q)
      3'd6:    halo_shift_n_q <= ~s_x_txx[row_set[2]];
      3'd7:    halo_shift_n_q <= ~s_z_txz[row_set[2]];
      3'd0:    halo_shift_n_q <= ~s_vx[row_set[4]];
      default: halo_shift_n_q <= ~s_vz[row_set[4]];
    endcase

    case (phase_q)
      3'd6:    window_shift_n_q <= ~s_x_txz[row_set[2]];
      3'd7:    window_shift_n_q <= ~s_z_tzz[row_set[2]];
      3'd0:    window_shift_n_q <= ~s_vz[row_set[4]];
      default: window_shift_n_q <= ~s_vx[row_set[5]];
    endcase

    case (phase_q)
      3'd2:    velocity_shift_n_q <= ~k_vx[row_set[2]];
      3'd3:    velocity_shift_n_q <= ~k_vz[row_set[2]];
      default: velocity_shift_n_q <= ~k_th[row_set[5]];
    endcase

    case (phase_q)
      3'd7:    elastic_shift_n_q <= ~k_xx[row_set[5]];
      3'd0:    elastic_shift_n_q <= ~k_zz[row_set[5]];
      default: elastic_shift_n_q <= ~k_xz[row_set[5]];
    endcase

    case (phase_q)
      3'd2:    relaxation_shift_n_q <= ~u_xx[row_set[5]];
      3'd4:    relaxation_shift_n_q <= ~u_zz[row_set[6]];
      default: relaxation_shift_n_q <= ~u_xz[row_set[6]];
    endcase
  end

  assign halo_shift       = ~halo_shift_n_q;
  assign window_shift     = ~window_shift_n_q;
  assign velocity_shift   = ~velocity_shift_n_q;
  assign elastic_shift    = ~elastic_shift_n_q;
  assign relaxation_shift = ~relaxation_shift_n_q;

endmodule
