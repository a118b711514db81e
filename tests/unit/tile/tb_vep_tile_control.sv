// ============================================================================
// tb_vep_tile_control.sv
// Unit bench of chains, reset alignment and derived shifts
// ============================================================================

module tb_vep_tile_control;

  timeunit 1ns;
  timeprecision 1ps;

  logic           clk = 1'b0;
  logic           south_rst_n;
  logic           north_rst_n;
  logic [3:0]     south_position;
  logic [3:0]     north_position;
  logic [7:0]     south_control;
  logic [7:0]     north_control;
  logic [23:0]    south_config;
  logic [23:0]    north_config;
  logic           reset_n;
  logic [2:0]     phase;
  logic           go;
  logic [6:0]     attributes;
  logic [1:0]     row;
  logic [1:0]     x;
  logic [6:2]     row_set;
  logic [6:2]     row_first;
  logic [6:2]     row_last;
  logic [2:0][17:0] recursion;
  logic [2:0][17:0] strain;
  logic [15:0]    time_step_v;
  logic [15:0]    time_step_s;
  logic           held_v;
  logic           held_s;
  logic           held_s_late;
  logic [4:0]     halo_shift;
  logic [4:0]     window_shift;
  logic [5:0]     velocity_shift;
  logic [5:0]     elastic_shift;
  logic [4:0]     relaxation_shift;

  always #0.5 clk = !clk;

  vep_tile_control dut (
    .clk              (clk),
    .pipeline_clk     (clk),
    .scan_en          (1'b0),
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

  int errors = 0;
  int seed   = 1;

  task automatic check(input string what, input longint got, input longint expected);
    if (got !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("UNIT FAIL %s: got %0d expected %0d", what, got, expected);
      end
    end
  endtask

  // ==========================================================================
  // Configuration packet fields, as in section 3.2 of the block specification
  // ==========================================================================

  typedef struct {
    logic signed [17:0] a [3];
    logic signed [17:0] b [3];
    logic [15:0]        dt;
    logic signed [5:0]  e_vx;
    logic signed [5:0]  e_vz;
    logic signed [5:0]  e_txx;
    logic signed [5:0]  e_tzz;
    logic signed [5:0]  e_txz;
    logic signed [5:0]  e_r;
    logic [5:0]         q_v;
    logic [5:0]         q_s;
    logic [5:0]         q_r;
    logic [3:0]         boundary;
    logic [3:0]         last_column;
  } settings_t;

  settings_t settings [2];

  function automatic logic [215:0] pack(input settings_t value);
    logic [215:0] packet;
    packet = '0;
    for (int mechanism = 0; mechanism < 3; mechanism++) begin
      packet[18*mechanism +: 18]      = value.a[mechanism];
      packet[54 + 18*mechanism +: 18] = value.b[mechanism];
    end
    packet[123:108] = value.dt;
    packet[129:124] = value.e_vx;
    packet[135:130] = value.e_vz;
    packet[141:136] = value.e_txx;
    packet[147:142] = value.e_tzz;
    packet[153:148] = value.e_txz;
    packet[159:154] = value.e_r;
    packet[165:160] = value.q_v;
    packet[171:166] = value.q_s;
    packet[177:172] = value.q_r;
    packet[181:178] = value.boundary;
    packet[197:182] = 16'd8;
    packet[201:198] = value.last_column;
    return packet;
  endfunction

  function automatic int clamp(input int value, input int high);
    return (value < 0) ? 0 : (value > high) ? high : value;
  endfunction

  function automatic int maximum(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  // Section 2.4 of the block specification
  task automatic expected_shifts(input settings_t value, output int shifts [15]);
    int m_x;
    int m_z;
    int m_d;
    m_x = maximum(value.e_txx, value.e_txz);
    m_z = maximum(value.e_txz, value.e_tzz);
    m_d = maximum(value.e_vx, value.e_vz);
    shifts[0]  = clamp(4 + m_x - value.e_txx, 31);
    shifts[1]  = clamp(4 + m_x - value.e_txz, 31);
    shifts[2]  = clamp(4 + m_z - value.e_txz, 31);
    shifts[3]  = clamp(4 + m_z - value.e_tzz, 31);
    shifts[4]  = clamp(4 + m_d - value.e_vx, 31);
    shifts[5]  = clamp(4 + m_d - value.e_vz, 31);
    shifts[6]  = clamp(int'(value.q_v) + value.e_vx - m_x, 47);
    shifts[7]  = clamp(int'(value.q_v) + value.e_vz - m_z, 47);
    shifts[8]  = clamp(int'(value.q_s) + value.e_txx - m_d, 47);
    shifts[9]  = clamp(int'(value.q_s) + value.e_tzz - m_d, 47);
    shifts[10] = clamp(int'(value.q_s) + value.e_txz - m_d, 47);
    shifts[11] = clamp(int'(value.q_r) + value.e_r - m_d, 47);
    shifts[12] = clamp(value.e_txx - value.e_r, 31);
    shifts[13] = clamp(value.e_tzz - value.e_r, 31);
    shifts[14] = clamp(value.e_txz - value.e_r, 31);
  endtask

  function automatic settings_t random_settings();
    settings_t value;
    for (int mechanism = 0; mechanism < 3; mechanism++) begin
      value.a[mechanism] = 18'($urandom);
      value.b[mechanism] = 18'($urandom);
    end
    value.dt          = 16'($urandom);
    value.e_vx        = 6'($urandom);
    value.e_vz        = 6'($urandom);
    value.e_txx       = 6'($urandom);
    value.e_tzz       = 6'($urandom);
    value.e_txz       = 6'($urandom);
    value.e_r         = 6'($urandom);
    value.q_v         = 6'($urandom);
    value.q_s         = 6'($urandom);
    value.q_r         = 6'($urandom);
    value.boundary    = 4'($urandom);
    value.last_column = 4'($urandom % 16);
    return value;
  endfunction

  // Twelve words per set, in a random order
  task automatic send_set(input int set, input settings_t value);
    logic [215:0] packet;
    int           order [12];
    packet = pack(value);
    for (int word = 0; word < 12; word++) begin
      order[word] = word;
    end
    order.shuffle();
    for (int index = 0; index < 12; index++) begin
      @(negedge clk);
      south_config = {1'b1, 1'(set), 4'(order[index]), packet[18*order[index] +: 18]};
      @(posedge clk);
      #0.1;
      check("configuration chain forward", north_config, south_config);
    end
    @(negedge clk);
    south_config = '0;
  endtask

  // ==========================================================================
  // Reset alignment and position
  // ==========================================================================

  task automatic reset_checks();
    for (int tile_row = 0; tile_row < 4; tile_row++) begin
      int released;

      south_position = {2'(tile_row), 2'd1};
      south_rst_n    = 1'b0;
      repeat (6) @(negedge clk);
      check("north position", north_position, {2'(tile_row + 1), 2'd1});
      check("row", row, tile_row);

      // One-cycle pulse on the south input: tile row j, which sees the top's
      // register j cycles late, is in reset 3 - j cycles after its own
      // chain register
      south_rst_n = 1'b1;
      repeat (6) @(negedge clk);
      south_rst_n = 1'b0;
      @(negedge clk);
      south_rst_n = 1'b1;
      released = 0;
      for (int cycle = 1; cycle <= 6; cycle++) begin
        @(negedge clk);
        if (!reset_n) begin
          released = cycle;
        end
      end
      check("reset delay", released, 3 - tile_row);
      check("phase after reset", phase, (6 - (4 - tile_row)) % 8);
    end
  endtask

  // ==========================================================================
  // Control chain: a word is held for a slot from phase 2, and go and the
  // attributes are sampled in phase 7
  // ==========================================================================

  task automatic control_checks();
    for (int slot = 0; slot < 16; slot++) begin
      logic [7:0] word;
      word = 8'($urandom);
      while (phase != 3'd2) begin
        @(negedge clk);
      end
      south_control = word;
      @(negedge clk);
      check("control chain forward", north_control, word);
      while (phase != 3'd0) begin
        @(negedge clk);
      end
      check("go", go, word[0]);
      check("attributes", attributes, word[7:1]);
    end
  endtask

  // ==========================================================================
  // Sets, selected fields, held cells and shifts by phase
  // ==========================================================================

  task automatic set_checks();
    int shifts [2][15];

    for (int set = 0; set < 2; set++) begin
      settings[set] = random_settings();
      send_set(set, settings[set]);
      expected_shifts(settings[set], shifts[set]);
    end
    repeat (4) @(negedge clk);

    for (int trial = 0; trial < 64; trial++) begin
      int          set;
      int          column;
      logic [15:0] expected_dt;

      set       = $urandom % 2;
      row_set   = {5{1'(set)}};
      row_first = 5'($urandom);
      row_last  = 5'($urandom);

      // Shifts appear one cycle after the phase that loads them
      while (phase != 3'd6) begin
        @(negedge clk);
      end
      @(negedge clk);
      check("s_x_txx", halo_shift, shifts[set][0]);
      check("s_x_txz", window_shift, shifts[set][1]);
      check("k_xz", elastic_shift, shifts[set][10]);
      check("k_th", velocity_shift, shifts[set][11]);
      check("u_xz", relaxation_shift, shifts[set][14]);
      @(negedge clk);
      check("s_z_txz", halo_shift, shifts[set][2]);
      check("s_z_tzz", window_shift, shifts[set][3]);
      check("k_xx", elastic_shift, shifts[set][8]);
      @(negedge clk);
      check("s_vx", halo_shift, shifts[set][4]);
      check("s_vz (window)", window_shift, shifts[set][5]);
      check("k_zz", elastic_shift, shifts[set][9]);
      @(negedge clk);
      check("s_vz", halo_shift, shifts[set][5]);
      check("s_vx (window)", window_shift, shifts[set][4]);
      @(negedge clk);
      check("k_vx", velocity_shift, shifts[set][6]);
      check("u_xx", relaxation_shift, shifts[set][12]);
      @(negedge clk);
      check("k_vz", velocity_shift, shifts[set][7]);
      @(negedge clk);
      check("u_zz", relaxation_shift, shifts[set][13]);

      // Selected fields
      expected_dt = settings[set].dt;
      check("time step v", time_step_v, expected_dt);
      check("time step s", time_step_s, expected_dt);
      for (int mechanism = 0; mechanism < 3; mechanism++) begin
        check("recursion", recursion[mechanism], unsigned'(settings[set].a[mechanism]));
        check("strain", strain[mechanism], unsigned'(settings[set].b[mechanism]));
      end

      // Held cells
      column = row[0] ? 4 * row + 3 - x : 4 * row + x;
      for (int k = 3; k < 7; k++) begin
        logic expected_held;
        logic got_held;
        if (k == 4) begin
          continue;
        end
        got_held = (k == 3) ? held_v : (k == 5) ? held_s : held_s_late;
        expected_held = (settings[set].boundary[0] && column == 0)
                     || (settings[set].boundary[1] && column == settings[set].last_column)
                     || (settings[set].boundary[2] && row_first[k])
                     || (settings[set].boundary[3] && row_last[k]);
        check("held", got_held, expected_held);
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    south_control  = '0;
    south_config   = '0;
    row_set        = '0;
    row_first      = '0;
    row_last       = '0;

    reset_checks();
    control_checks();

    // Positions with the boundary columns in reach
    for (int position = 0; position < 16; position++) begin
      south_position = 4'(position);
      repeat (3) @(negedge clk);
      set_checks();
    end

    if (errors == 0) begin
      $display("UNIT PASS tile control");
    end else begin
      $display("UNIT FAIL tile control: %0d errors", errors);
    end
    $finish;
  end

endmodule
