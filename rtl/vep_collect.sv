// ============================================================================
// vep_collect.sv
// Result slice capture and output FIFO writes
// ============================================================================

module vep_collect #(
  parameter int TILE_COUNT = 16
) (
  input  logic         clk,
  input  logic         control_reset_n,
  input  logic         scan_en,

  // slot timing and the history entry at lag 8
  input  logic [2:0]   phase,
  input  logic         go_current,
  input  logic         slot_enable,
  input  logic [9:0]   result_row,

  // row result slices {valid, data[131:0]}, tile row j at bits 133j
  input  logic [531:0] results,

  // output SRAM write ports, macro k at bits 64k
  output logic [8:0]   write_enable,
  output logic [62:0]  write_address,
  output logic [575:0] write_data,

  // rows written
  output logic         row_written,
  output logic [3:0]   row_written_slot,
  output logic         row_written_last,
  output logic         strip_done,
  output logic         strip_done_set
);

  localparam int TILE_ROWS = TILE_COUNT / 4;

  // Phase in which cell 0, half 0 of a row result is on the west port of
  // tile (j, 0). Cell x, half h follows 2x + h cycles later.
  localparam logic [2:0] RESULT_PHASE = 3'd0;

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic         capture_clk;
  logic [131:0] captured  [4];
  logic [11:0]  nibbles   [4];

  vep_clock_gate capture_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Bits 131:128 of each half are kept until the four halves of a group of
  // beats are in, then written together into macro 8.
  always_ff @(posedge capture_clk) begin
    for (int row = 0; row < 4; row++) begin
      captured[row] <= results[133*row +: 132];
      nibbles[row]  <= {nibbles[row][7:0], captured[row][131:128]};
    end
  end

  // row under collection {valid, set, last}
  logic       row_valid;
  logic       row_set;
  logic       row_last;
  logic [2:0] chunk;

  assign chunk = phase - RESULT_PHASE - 3'd1;

  always_ff @(posedge capture_clk) begin
    if (!control_reset_n) begin
      row_valid <= 1'b0;
      row_set   <= 1'b0;
      row_last  <= 1'b0;
    end else if (phase == RESULT_PHASE) begin
      row_valid <= result_row[9];
      row_set   <= result_row[1];
      row_last  <= result_row[0];
    end
  end

  // ==========================================================================
  // Output FIFO writes
  // ==========================================================================

  logic [3:0] write_slot;
  logic       writing;

  assign writing = go_current & row_valid;

  // Chunk c holds the same half of one cell from every tile row. Macro pair
  // P takes tile row j where P is the role (2 * odd cell + half) of that
  // chunk in its beat, with bit 1 flipped for odd tile rows and bit 0 for
  // rows 2 and 3, so the four tile rows always meet four different pairs.
  for (genvar pair = 0; pair < 4; pair++) begin : pair_write
    logic [1:0] selector;
    logic [1:0] row;
    logic [2:0] beat;

    assign selector = 2'(pair) ^ chunk[1:0];
    assign row      = {selector[0], selector[1]};
    assign beat     = {row, chunk[2] ^ row[0]};

    assign write_enable[2*pair]           = writing & (int'(row) < TILE_ROWS);
    assign write_enable[2*pair+1]         = writing & (int'(row) < TILE_ROWS);
    assign write_address[7*(2*pair) +: 7]   = {write_slot, beat};
    assign write_address[7*(2*pair+1) +: 7] = {write_slot, beat};
    assign write_data[64*(2*pair) +: 128]   = captured[row][127:0];
  end

  // Macro 8 word: bits 16j + 4r hold bits 131:128 of role r of tile row j.
  logic        nibble_write;
  logic [63:0] nibble_word;

  assign nibble_write = chunk[1:0] == 2'd3;

  always_comb begin
    nibble_word = 64'd0;
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int role = 0; role < 4; role++) begin
        case (role ^ (2 * (row % 2)))
          0:       nibble_word[16*row+4*role +: 4] = nibbles[row][11:8];
          1:       nibble_word[16*row+4*role +: 4] = nibbles[row][7:4];
          2:       nibble_word[16*row+4*role +: 4] = nibbles[row][3:0];
          default: nibble_word[16*row+4*role +: 4] = captured[row][131:128];
        endcase
      end
    end
  end

  assign write_enable[8]       = writing & nibble_write;
  assign write_address[56 +: 7] = {write_slot, 2'b00, chunk[2]};
  assign write_data[512 +: 64]  = nibble_word;

  // row complete after its last chunk
  assign row_written      = writing & (chunk == 3'd7);
  assign row_written_slot = write_slot;
  assign row_written_last = row_last;
  assign strip_done       = row_written & row_last;
  assign strip_done_set   = row_set;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      write_slot <= 4'd0;
    end else if (row_written) begin
      write_slot <= write_slot + 4'd1;
    end
  end

endmodule
