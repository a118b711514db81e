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

  // Record and attributes of the new lead row
  input  logic [6:0]         attributes,
  input  logic [119:0]       fields,

  // New velocities of row V, written into row 3
  input  logic signed [23:0] new_vx,
  input  logic signed [23:0] new_vz,

  // Attributes
  output logic [6:0]         row_valid,
  output logic [6:0]         row_set,
  output logic [6:0]         row_first,
  output logic [6:0]         row_last,

  // Old fields
  output logic [3:0][23:0]   vx,
  output logic [3:0][23:0]   vz,
  output logic [5:0][23:0]   txx,
  output logic [5:0][23:0]   tzz,
  output logic [5:0][23:0]   txz,

  // New velocities
  output logic [6:3][23:0]   nvx,
  output logic [6:3][23:0]   nvz,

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

  assign row_valid = valid_q;
  assign row_set   = set_q;
  assign row_first = first_q;
  assign row_last  = last_q;

  // ---------------------------------------------------------------------------
  // Old fields
  // ---------------------------------------------------------------------------

  logic [23:0] vx_q  [4];
  logic [23:0] vz_q  [4];
  logic [23:0] txx_q [6];
  logic [23:0] tzz_q [6];
  logic [23:0] txz_q [6];

  always_ff @(posedge load_clk) begin
    vx_q[0]  <= fields[23:0];
    vz_q[0]  <= fields[47:24];
    txx_q[0] <= fields[71:48];
    tzz_q[0] <= fields[95:72];
    txz_q[0] <= fields[119:96];
    for (int k = 1; k < 4; k++) begin
      vx_q[k] <= vx_q[k-1];
      vz_q[k] <= vz_q[k-1];
    end
    for (int k = 1; k < 6; k++) begin
      txx_q[k] <= txx_q[k-1];
      tzz_q[k] <= tzz_q[k-1];
      txz_q[k] <= txz_q[k-1];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_velocity
    assign vx[k] = vx_q[k];
    assign vz[k] = vz_q[k];
  end

  for (genvar k = 0; k < 6; k++) begin : g_stress
    assign txx[k] = txx_q[k];
    assign tzz[k] = tzz_q[k];
    assign txz[k] = txz_q[k];
  end

  // ---------------------------------------------------------------------------
  // New velocities
  // ---------------------------------------------------------------------------

  logic [23:0] nvx3_q;
  logic [23:0] nvz3_q;
  logic [23:0] nvx_q [3:6];
  logic [23:0] nvz_q [3:6];

  // Row 3 is written by the velocity stage after the load, rows 4 to 6 shift
  always_ff @(posedge velocity_x_clk) begin
    nvx3_q <= new_vx;
  end

  always_ff @(posedge velocity_z_clk) begin
    nvz3_q <= new_vz;
  end

  always_ff @(posedge load_clk) begin
    nvx_q[4] <= nvx3_q;
    nvz_q[4] <= nvz3_q;
    for (int k = 5; k < 7; k++) begin
      nvx_q[k] <= nvx_q[k-1];
      nvz_q[k] <= nvz_q[k-1];
    end
  end

  assign nvx_q[3] = nvx3_q;
  assign nvz_q[3] = nvz3_q;

  for (genvar k = 3; k < 7; k++) begin : g_new
    assign nvx[k] = nvx_q[k];
    assign nvz[k] = nvz_q[k];
  end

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
    assign txz_of_v[k] = (in_v[k] || k == 2) ? txz_q[k] : 24'd0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_tzz
    assign tzz_of_v[k] = (in_v[k] || k == 2) ? tzz_q[k] : 24'd0;
  end

  for (genvar k = 3; k < 7; k++) begin : g_nvz
    assign nvz_of_s[k] = (in_s[k] || k == 4) ? nvz_q[k] : 24'd0;
  end

  for (genvar k = 3; k < 6; k++) begin : g_nvx
    assign nvx_of_s[k] = (in_s[k] || k == 4) ? nvx_q[k] : 24'd0;
  end

  // Row V sits in row 3 once its velocity is formed, row S in row 5
  assign v_in_strip_of_s = valid_q[3] && (tag_q[3] == tag_q[5]);

endmodule
