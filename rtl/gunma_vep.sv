// ============================================================================
// gunma_vep.sv
// Viscoelastic propagator cluster top
// ============================================================================

module gunma_vep #(
  parameter int TILE_COUNT = 16
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [1023:0] s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tuser,

  output logic [1023:0] m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int TILE_ROWS = TILE_COUNT / 4;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic         tile_reset_n;
  logic         control_reset_n;
  logic         control_reset_n_next;
  logic         go_current;
  logic         go_next;
  logic         slot_enable;
  logic [7:0]   control_word;
  logic [9:0]   history_next;
  logic [89:0]  history;

  logic [4:0]   rows_waiting;
  logic         last_row_waiting;
  logic [3:0]   head_slot;
  logic         head_first;
  logic         head_last;
  logic         head_set;
  logic [2:0]   head_last_beat;
  logic         row_take;
  logic         row_free;

  logic         packet_offer;
  logic [197:0] packet_data;
  logic         packet_take;
  logic         packet_ready_next;
  logic         config_valid;
  logic         latest_set;
  logic [15:0]  latest_rows;
  logic         strip_start;
  logic         strip_done;
  logic         strip_done_set;
  logic [1:0]   set_delivered;
  logic [23:0]  config_word;

  logic         row_written;
  logic [3:0]   row_written_slot;
  logic         row_written_last;
  logic         output_row_freed;

  vep_sequencer sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .tile_reset_n         (tile_reset_n),
    .control_reset_n      (control_reset_n),
    .control_reset_n_next (control_reset_n_next),
    .go_current           (go_current),
    .go_next              (go_next),
    .slot_enable          (slot_enable),
    .control_word         (control_word),
    .rows_waiting         (rows_waiting),
    .last_row_waiting     (last_row_waiting),
    .head_slot            (head_slot),
    .head_first           (head_first),
    .head_last            (head_last),
    .head_set             (head_set),
    .head_last_beat       (head_last_beat),
    .row_take             (row_take),
    .row_free             (row_free),
    .set_delivered        (set_delivered),
    .output_row_freed     (output_row_freed),
    .history_next         (history_next),
    .history              (history)
  );

  vep_config #(
    .TILE_COUNT (TILE_COUNT)
  ) configuration (
    .clk               (clk),
    .control_reset_n   (control_reset_n),
    .scan_en           (scan_en),
    .packet_offer      (packet_offer),
    .packet_data       (packet_data),
    .packet_take       (packet_take),
    .packet_ready_next (packet_ready_next),
    .strip_start       (strip_start),
    .strip_done        (strip_done),
    .strip_done_set    (strip_done_set),
    .config_valid      (config_valid),
    .latest_set        (latest_set),
    .latest_rows       (latest_rows),
    .set_delivered     (set_delivered),
    .config_word       (config_word)
  );

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  logic         input_write_enable;
  logic [6:0]   input_write_address;
  logic [767:0] input_write_data;
  logic [11:0]  input_read_enable;
  logic [83:0]  input_read_address;
  logic [767:0] input_read_data;

  vep_stream_in #(
    .TILE_COUNT (TILE_COUNT)
  ) stream_in (
    .clk                  (clk),
    .control_reset_n      (control_reset_n),
    .control_reset_n_next (control_reset_n_next),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata[719:0]),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .packet_offer         (packet_offer),
    .packet_data          (packet_data),
    .packet_take          (packet_take),
    .packet_ready_next    (packet_ready_next),
    .config_valid         (config_valid),
    .latest_set           (latest_set),
    .latest_rows          (latest_rows),
    .strip_start          (strip_start),
    .rows_waiting         (rows_waiting),
    .last_row_waiting     (last_row_waiting),
    .head_slot            (head_slot),
    .head_first           (head_first),
    .head_last            (head_last),
    .head_set             (head_set),
    .head_last_beat       (head_last_beat),
    .row_take             (row_take),
    .row_free             (row_free),
    .write_enable         (input_write_enable),
    .write_address        (input_write_address),
    .write_data           (input_write_data)
  );

  for (genvar macro = 0; macro < 12; macro++) begin : input_fifo
    vep_sram_128x64 sram (
      .clk           (clk),
      .read_enable   (input_read_enable[macro]),
      .read_address  (input_read_address[7*macro +: 7]),
      .read_data     (input_read_data[64*macro +: 64]),
      .write_enable  (input_write_enable),
      .write_address (input_write_address),
      .write_data    (input_write_data[64*macro +: 64])
    );
  end

  // ==========================================================================
  // Distribution and collection
  // ==========================================================================

  logic [735:0] slices;
  logic [531:0] results;
  logic [8:0]   output_write_enable;
  logic [62:0]  output_write_address;
  logic [575:0] output_write_data;

  vep_distribute #(
    .TILE_COUNT (TILE_COUNT)
  ) distribute (
    .clk             (clk),
    .control_reset_n (control_reset_n),
    .scan_en         (scan_en),
    .go_current      (go_current),
    .go_next         (go_next),
    .slot_enable     (slot_enable),
    .history_next    (history_next),
    .history         (history[49:0]),
    .read_enable     (input_read_enable),
    .read_address    (input_read_address),
    .read_data       (input_read_data),
    .slices          (slices)
  );

  vep_collect #(
    .TILE_COUNT (TILE_COUNT)
  ) collect (
    .clk              (clk),
    .control_reset_n  (control_reset_n),
    .scan_en          (scan_en),
    .go_current       (go_current),
    .slot_enable      (slot_enable),
    .result_row       (history[80 +: 10]),
    .results          (results),
    .write_enable     (output_write_enable),
    .write_address    (output_write_address),
    .write_data       (output_write_data),
    .row_written      (row_written),
    .row_written_slot (row_written_slot),
    .row_written_last (row_written_last),
    .strip_done       (strip_done),
    .strip_done_set   (strip_done_set)
  );

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  logic         output_read_enable;
  logic [62:0]  output_read_address;
  logic [575:0] output_read_data;

  for (genvar macro = 0; macro < 9; macro++) begin : output_fifo
    vep_sram_128x64 sram (
      .clk           (clk),
      .read_enable   (output_read_enable),
      .read_address  (output_read_address[7*macro +: 7]),
      .read_data     (output_read_data[64*macro +: 64]),
      .write_enable  (output_write_enable[macro]),
      .write_address (output_write_address[7*macro +: 7]),
      .write_data    (output_write_data[64*macro +: 64])
    );
  end

  vep_stream_out #(
    .TILE_COUNT (TILE_COUNT)
  ) stream_out (
    .clk                  (clk),
    .control_reset_n      (control_reset_n),
    .control_reset_n_next (control_reset_n_next),
    .scan_en              (scan_en),
    .row_written          (row_written),
    .row_written_slot     (row_written_slot),
    .row_written_last     (row_written_last),
    .output_row_freed     (output_row_freed),
    .read_enable          (output_read_enable),
    .read_address         (output_read_address),
    .read_data            (output_read_data),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tlast         (m_axis_tlast)
  );

  // ==========================================================================
  // Tile array
  // ==========================================================================

  // Tile (j, x) sits in tile row j from the south and tile column x from the
  // west. Every link joins an output to the partner input of the facing edge.
  logic         south_rst_n     [TILE_ROWS][4];
  logic         north_rst_n     [TILE_ROWS][4];
  logic         south_scan_en   [TILE_ROWS][4];
  logic         north_scan_en   [TILE_ROWS][4];
  logic [3:0]   south_position  [TILE_ROWS][4];
  logic [3:0]   north_position  [TILE_ROWS][4];
  logic [7:0]   south_control   [TILE_ROWS][4];
  logic [7:0]   north_control   [TILE_ROWS][4];
  logic [23:0]  south_config    [TILE_ROWS][4];
  logic [23:0]  north_config    [TILE_ROWS][4];
  logic [183:0] south_slice     [TILE_ROWS][4];
  logic [183:0] north_slice     [TILE_ROWS][4];
  logic [132:0] east_result     [TILE_ROWS][4];
  logic [132:0] west_result     [TILE_ROWS][4];
  logic [23:0]  north_own_in    [TILE_ROWS][4];
  logic [23:0]  north_own_out   [TILE_ROWS][4];
  logic [23:0]  south_own_in    [TILE_ROWS][4];
  logic [23:0]  south_own_out   [TILE_ROWS][4];
  logic [23:0]  east_own_in     [TILE_ROWS][4];
  logic [23:0]  east_own_out    [TILE_ROWS][4];
  logic [23:0]  west_own_in     [TILE_ROWS][4];
  logic [23:0]  west_own_out    [TILE_ROWS][4];
  logic [23:0]  north_fwd_in    [TILE_ROWS][4];
  logic [23:0]  north_fwd_out   [TILE_ROWS][4];
  logic [23:0]  south_fwd_in    [TILE_ROWS][4];
  logic [23:0]  south_fwd_out   [TILE_ROWS][4];
  logic [23:0]  east_fwd_in     [TILE_ROWS][4];
  logic [23:0]  east_fwd_out    [TILE_ROWS][4];
  logic [23:0]  west_fwd_in     [TILE_ROWS][4];
  logic [23:0]  west_fwd_out    [TILE_ROWS][4];
  logic [1:0]   south_scan_in   [TILE_ROWS][4];
  logic [1:0]   north_scan_out  [TILE_ROWS][4];
  logic [1:0]   north_scan_in   [TILE_ROWS][4];
  logic [1:0]   south_scan_out  [TILE_ROWS][4];

  for (genvar row = 0; row < TILE_ROWS; row++) begin : tile_row
    for (genvar x = 0; x < 4; x++) begin : tile_column

      // chains and slices from the south
      if (row == 0) begin : chain_start
        assign south_rst_n[row][x]    = tile_reset_n;
        assign south_scan_en[row][x]  = scan_en;
        assign south_position[row][x] = {2'd0, 2'(x)};
        assign south_control[row][x]  = control_word;
        assign south_config[row][x]   = config_word;
        assign south_slice[row][x]    = slices[184*x +: 184];
        assign south_own_in[row][x]   = 24'd0;
        assign south_fwd_in[row][x]   = 24'd0;
        assign south_scan_in[row][x]  = scan_in[2*x +: 2];
        assign scan_out[2*x +: 2]     = south_scan_out[row][x];
      end else begin : chain_link
        assign south_rst_n[row][x]    = north_rst_n[row-1][x];
        assign south_scan_en[row][x]  = north_scan_en[row-1][x];
        assign south_position[row][x] = north_position[row-1][x];
        assign south_control[row][x]  = north_control[row-1][x];
        assign south_config[row][x]   = north_config[row-1][x];
        assign south_slice[row][x]    = north_slice[row-1][x];
        assign south_own_in[row][x]   = north_own_out[row-1][x];
        assign south_fwd_in[row][x]   = north_fwd_out[row-1][x];
        assign south_scan_in[row][x]  = north_scan_out[row-1][x];
      end

      // top tile row turns the scan chains back south
      if (row == TILE_ROWS - 1) begin : chain_turn
        assign north_own_in[row][x]  = 24'd0;
        assign north_fwd_in[row][x]  = 24'd0;
        assign north_scan_in[row][x] = north_scan_out[row][x];
      end else begin : chain_return
        assign north_own_in[row][x]  = south_own_out[row+1][x];
        assign north_fwd_in[row][x]  = south_fwd_out[row+1][x];
        assign north_scan_in[row][x] = south_scan_out[row+1][x];
      end

      // result slices run west
      if (x == 0) begin : west_edge
        assign west_own_in[row][x]   = 24'd0;
        assign west_fwd_in[row][x]   = 24'd0;
        assign results[133*row +: 133] = west_result[row][x];
      end else begin : west_link
        assign west_own_in[row][x] = east_own_out[row][x-1];
        assign west_fwd_in[row][x] = east_fwd_out[row][x-1];
      end

      if (x == 3) begin : east_edge
        assign east_own_in[row][x] = 24'd0;
        assign east_fwd_in[row][x] = 24'd0;
        assign east_result[row][x] = 133'd0;
      end else begin : east_link
        assign east_own_in[row][x] = west_own_out[row][x+1];
        assign east_fwd_in[row][x] = west_fwd_out[row][x+1];
        assign east_result[row][x] = west_result[row][x+1];
      end

      vep_tile tile (
        .clk            (clk),
        .south_rst_n    (south_rst_n[row][x]),
        .north_rst_n    (north_rst_n[row][x]),
        .south_scan_en  (south_scan_en[row][x]),
        .north_scan_en  (north_scan_en[row][x]),
        .south_position (south_position[row][x]),
        .north_position (north_position[row][x]),
        .south_control  (south_control[row][x]),
        .north_control  (north_control[row][x]),
        .south_config   (south_config[row][x]),
        .north_config   (north_config[row][x]),
        .south_slice    (south_slice[row][x]),
        .north_slice    (north_slice[row][x]),
        .east_result    (east_result[row][x]),
        .west_result    (west_result[row][x]),
        .north_own_in   (north_own_in[row][x]),
        .north_own_out  (north_own_out[row][x]),
        .south_own_in   (south_own_in[row][x]),
        .south_own_out  (south_own_out[row][x]),
        .east_own_in    (east_own_in[row][x]),
        .east_own_out   (east_own_out[row][x]),
        .west_own_in    (west_own_in[row][x]),
        .west_own_out   (west_own_out[row][x]),
        .north_fwd_in   (north_fwd_in[row][x]),
        .north_fwd_out  (north_fwd_out[row][x]),
        .south_fwd_in   (south_fwd_in[row][x]),
        .south_fwd_out  (south_fwd_out[row][x]),
        .east_fwd_in    (east_fwd_in[row][x]),
        .east_fwd_out   (east_fwd_out[row][x]),
        .west_fwd_in    (west_fwd_in[row][x]),
        .west_fwd_out   (west_fwd_out[row][x]),
        .south_scan_in  (south_scan_in[row][x]),
        .north_scan_out (north_scan_out[row][x]),
        .north_scan_in  (north_scan_in[row][x]),
        .south_scan_out (south_scan_out[row][x])
      );
    end
  end

  // a 12-tile array leaves tile row 3 of the collection unused
  if (TILE_ROWS < 4) begin : results_unused
    assign results[531:133*TILE_ROWS] = '0;
  end

endmodule
