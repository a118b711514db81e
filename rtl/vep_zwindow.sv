// ============================================================================
// vep_zwindow.sv
// Z-window rows of the tile column with attributes
// ============================================================================

// Row k holds lead row L - k, where L is the row loaded last. Old fields are
// kept in rows 0 to 5 as far as they are read, new velocities in rows 3 to 6
// and attributes in rows 0 to 6.
module vep_zwindow (
  input  logic               clk,
  input  logic               load_clk,
  input  logic               velocity_x_clk,
  input  logic               velocity_z_clk,
  input  logic               reset_n,
  input  logic [2:0]         phase,

  // Attributes and complemented fields of the new lead row
  input  logic [6:0]         attributes,
  input  logic [119:0]       fields_n,

  // New velocities of row V, written into row 3
  input  logic signed [23:0] new_vx,
  input  logic signed [23:0] new_vz,

  // Attributes
  output logic               result_row_valid,
  output logic [6:2]         row_set,
  output logic [6:2]         row_first,
  output logic [6:2]         row_last,

  // Old fields of row V (row 2, then row 3), txx of row V before the load
  // (row 1) and old stresses of row S after the load (row 5)
  output logic signed [23:0] vx_v,
  output logic signed [23:0] vx_v_late,
  output logic signed [23:0] vz_v_late,
  output logic signed [23:0] txx_v_early,
  output logic signed [23:0] txx_v,
  output logic signed [23:0] txz_v,
  output logic signed [23:0] txx_s,
  output logic signed [23:0] tzz_s,
  output logic signed [23:0] txz_s,

  // New velocities of row S (row 4, then row 6)
  output logic signed [23:0] vx_s,
  output logic signed [23:0] vz_s,
  output logic signed [23:0] vx_s_late,
  output logic signed [23:0] vz_s_late,

  // Rows read by the z differences, zero where another strip lies
  output logic [4:1][23:0]   txz_of_v,
  output logic [3:0][23:0]   tzz_of_v,
  output logic [6:3][23:0]   nvz_of_s,
  output logic [5:3][23:0]   nvx_of_s,
  output logic               v_in_strip_of_s
);

  // ---------------------------------------------------------------------------
  // Attributes
  // ---------------------------------------------------------------------------

  // Attributes of the record read in the last granted slot
  logic [6:0] pending_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q[0]   <= 1'b0;
      pending_q[4:2] <= 3'd0;
    end else if (phase == 3'd7) begin
      pending_q[0]   <= attributes[0];
      pending_q[4:2] <= attributes[4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      pending_q[1]   <= attributes[1];
      pending_q[6:5] <= attributes[6:5];
    end
  end

  logic [6:0] valid_q;
  logic [2:0] tag_q [7];
  logic [6:0] set_q;
  logic [6:0] first_q;
  logic [6:0] last_q;

  always_ff @(posedge load_clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      for (int k = 0; k < 7; k++) begin
        tag_q[k] <= 3'd0;
      end
    end else begin
      valid_q <= {valid_q[5:0], pending_q[0]};
      tag_q[0] <= pending_q[4:2];
      for (int k = 1; k < 7; k++) begin
        tag_q[k] <= tag_q[k-1];
      end
    end
  end

  always_ff @(posedge load_clk) begin
    set_q   <= {set_q[5:0], pending_q[1]};
    first_q <= {first_q[5:0], pending_q[5]};
    last_q  <= {last_q[5:0], pending_q[6]};
  end

  assign result_row_valid = valid_q[6];
  assign row_set          = set_q[6:2];
  assign row_first        = first_q[6:2];
  assign row_last         = last_q[6:2];

  // ---------------------------------------------------------------------------
  // Old fields and new velocities
  // ---------------------------------------------------------------------------

  // Neighbouring rows hold opposite polarities: old fields are complemented in
  // even rows, as they arrive, and new velocities in even rows too. The kit's
  // flops have an inverted output only, so every shift then takes it directly,
  // without an inverter.
  logic [23:0] vx_q  [4];
  logic [23:0] vz_q  [4];
  logic [23:0] txx_q [6];
  logic [23:0] tzz_q [6];
  logic [23:0] txz_q [6];
  logic [23:0] nvx3_q;
  logic [23:0] nvz3_q;
  logic [23:0] nvx_q [4:6];
  logic [23:0] nvz_q [4:6];

  always_ff @(posedge load_clk) begin
    vx_q[0]  <= fields_n[23:0];
    vz_q[0]  <= fields_n[47:24];
    txx_q[0] <= fields_n[71:48];
    tzz_q[0] <= fields_n[95:72];
    txz_q[0] <= fields_n[119:96];
    for (int k = 1; k < 4; k++) begin
      vx_q[k] <= ~vx_q[k-1];
      vz_q[k] <= ~vz_q[k-1];
    end
    for (int k = 1; k < 6; k++) begin
      txx_q[k] <= ~txx_q[k-1];
      tzz_q[k] <= ~tzz_q[k-1];
      txz_q[k] <= ~txz_q[k-1];
    end
    nvx_q[4] <= ~nvx3_q;
    nvz_q[4] <= ~nvz3_q;
    for (int k = 5; k < 7; k++) begin
      nvx_q[k] <= ~nvx_q[k-1];
      nvz_q[k] <= ~nvz_q[k-1];
    end
  end

  // Row 3 is written by the velocity stage after the load
  always_ff @(posedge velocity_x_clk) begin
    nvx3_q <= new_vx;
  end

  always_ff @(posedge velocity_z_clk) begin
    nvz3_q <= new_vz;
  end

  // Values by row
  logic [23:0] vx  [4];
  logic [23:0] vz  [4];
  logic [23:0] txx [6];
  logic [23:0] tzz [6];
  logic [23:0] txz [6];
  logic [23:0] nvx [3:6];
  logic [23:0] nvz [3:6];

  for (genvar k = 0; k < 6; k++) begin : g_old
    if (k < 4) begin : g_velocity
      assign vx[k] = (k % 2 == 0) ? ~vx_q[k] : vx_q[k];
      assign vz[k] = (k % 2 == 0) ? ~vz_q[k] : vz_q[k];
    end

    assign txx[k] = (k % 2 == 0) ? ~txx_q[k] : txx_q[k];
    assign tzz[k] = (k % 2 == 0) ? ~tzz_q[k] : tzz_q[k];
    assign txz[k] = (k % 2 == 0) ? ~txz_q[k] : txz_q[k];
  end

  assign nvx[3] = nvx3_q;
  assign nvz[3] = nvz3_q;

  for (genvar k = 4; k < 7; k++) begin : g_new
    assign nvx[k] = (k % 2 == 0) ? ~nvx_q[k] : nvx_q[k];
    assign nvz[k] = (k % 2 == 0) ? ~nvz_q[k] : nvz_q[k];
  end

  assign vx_v        = vx[2];
  assign vx_v_late   = vx[3];
  assign vz_v_late   = vz[3];
  assign txx_v_early = txx[1];
  assign txx_v       = txx[2];
  assign txz_v       = txz[2];
  assign txx_s       = txx[5];
  assign tzz_s       = tzz[5];
  assign txz_s       = txz[5];
  assign vx_s        = nvx[4];
  assign vz_s        = nvz[4];
  assign vx_s_late   = nvx[6];
  assign vz_s_late   = nvz[6];

  // ---------------------------------------------------------------------------
  // Rows in the strip of row V (2) and of row S (4)
  // ---------------------------------------------------------------------------

  logic [6:0] in_v;
  logic [6:0] in_s;

  for (genvar k = 0; k < 7; k++) begin : g_mask
    assign in_v[k] = valid_q[k] && (tag_q[k] == tag_q[2]);
    assign in_s[k] = valid_q[k] && (tag_q[k] == tag_q[4]);
  end

  // The row formed is taken as it is: its own result is dropped when it is
  // not a strip row.
  for (genvar k = 1; k < 5; k++) begin : g_txz
    assign txz_of_v[k] = (in_v[k] || k == 2) ? txz[k] : 24'd0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_tzz
    assign tzz_of_v[k] = (in_v[k] || k == 2) ? tzz[k] : 24'd0;
  end

  for (genvar k = 3; k < 7; k++) begin : g_nvz
    assign nvz_of_s[k] = (in_s[k] || k == 4) ? nvz[k] : 24'd0;
  end

  for (genvar k = 3; k < 6; k++) begin : g_nvx
    assign nvx_of_s[k] = (in_s[k] || k == 4) ? nvx[k] : 24'd0;
  end

  // Row V sits in row 3 once its velocity is formed, row S in row 5
  assign v_in_strip_of_s = valid_q[3] && (tag_q[3] == tag_q[5]);

endmodule
