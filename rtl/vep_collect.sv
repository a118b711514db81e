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

  // slot grant and the history entry at lag 8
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
  localparam logic [2:0] RESULT_PHASE = 3'd1;
  localparam logic [2:0] FIRST_CHUNK  = 3'd0 - RESULT_PHASE - 3'd1;

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  // The unit counts the phase itself, and every macro and staging group
  // below keeps its own step count. A single counter would drive the
  // selects of all 576 write data bits along the output SRAM column.
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic         capture_clk;
  logic [131:0] captured [4];

  vep_clock_gate capture_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int row = 0; row < 4; row++) begin
      captured[row] <= results[133*row +: 132];
    end
  end

  // Chunk c = 2x + h is in the capture registers in phase c + 1 +
  // RESULT_PHASE. Each half of the slot brings one beat from every tile row,
  // so the staging repeats every four chunks.
  logic [2:0] chunk;

  assign chunk = phase - RESULT_PHASE - 3'd1;

  // ==========================================================================
  // Rows under collection
  // ==========================================================================

  // The last words of a row are written in the first chunks of the next
  // slot, so the row before stays on record for them.
  logic       row_valid;
  logic [3:0] row_slot;
  logic       row_set;
  logic       row_last;
  logic       previous_valid;
  logic [3:0] previous_slot;
  logic       previous_set;
  logic       previous_last;

  always_ff @(posedge capture_clk) begin
    if (!control_reset_n) begin
      row_valid      <= 1'b0;
      row_slot       <= 4'd0;
      row_set        <= 1'b0;
      row_last       <= 1'b0;
      previous_valid <= 1'b0;
      previous_slot  <= 4'd0;
      previous_set   <= 1'b0;
      previous_last  <= 1'b0;
    end else if (phase == RESULT_PHASE) begin
      row_valid      <= result_row[9];
      row_slot       <= row_slot + 4'(row_valid);
      row_set        <= result_row[1];
      row_last       <= result_row[0];
      previous_valid <= row_valid;
      previous_slot  <= row_slot;
      previous_set   <= row_set;
      previous_last  <= row_last;
    end
  end

  // ==========================================================================
  // Staging
  // ==========================================================================

  // Every macro takes one word in every step. The table gives the half in
  // the even and the odd tile rows (e0 = even cell, half 0) and the tile row
  // whose word each macro writes, with * for a word completed in the
  // previous half of the slot (of the row before in chunks 0 to 2).
  //
  //   step  rows 0,2  rows 1,3  m0  m1  m2  m3  m4  m5  m6  m7  m8
  //   0     e0        o0        0   3*  1   1   3*  3*  3*  2*  2*
  //   1     e1        o1        2   2*  3   3   0   0   0*  1   1
  //   2     o0        e0        1   1   0   0   2   2   2*  3   3
  //   3     o1        e1        3   0   2   2   1   1   1   0   0
  //
  // The words waiting under this schedule hold 544 bits in every cycle.
  // The staging registers below hold 660, because each piece keeps its bit
  // position in the word.

  // step counts of the staging groups
  logic [1:0] late_step;
  logic [1:0] field_step;
  logic [1:0] memory_step;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      late_step   <= FIRST_CHUNK[1:0];
      field_step  <= FIRST_CHUNK[1:0];
      memory_step <= FIRST_CHUNK[1:0];
    end else begin
      late_step   <= late_step + 2'd1;
      field_step  <= field_step + 2'd1;
      memory_step <= memory_step + 2'd1;
    end
  end

  // macros 0, 4 and 5: even cell of tile row 2 or 3, and memory bits 11:0
  // of tile row 0 or 1
  logic [115:0] even_late;
  logic [11:0]  even_late_memory;
  logic [11:0]  even_memory;

  // macros 2, 3, 7 and 8: odd cell of tile row 3 or 2
  logic [131:8] odd_late;

  always_ff @(posedge capture_clk) begin
    even_late   <= captured[{1'b1, late_step[1]}][115:0];
    odd_late    <= captured[{1'b1, !late_step[1]}][131:8];
    even_memory <= captured[{1'b0, late_step[1]}][131:120];
    if (!late_step[0]) begin
      even_late_memory <= captured[{1'b1, late_step[1]}][131:120];
    end
  end

  // macro 1: even fields 119:64 (upper) and odd fields 7:0 (lower)
  logic [55:0] field_upper_0;
  logic [55:0] field_upper_1;
  logic [7:0]  field_lower_0;
  logic [7:0]  field_lower_1;
  logic [63:0] field_word;

  always_ff @(posedge capture_clk) begin
    if (field_step == 2'd0) begin
      field_upper_0 <= captured[0][119:64];
      field_upper_1 <= captured[2][119:64];
      field_lower_0 <= captured[1][7:0];
      field_lower_1 <= captured[3][7:0];
    end else if (field_step == 2'd2) begin
      field_upper_1 <= captured[3][119:64];
      field_lower_0 <= captured[0][7:0];
      field_word    <= {captured[2][7:0], field_upper_1};
    end
  end

  // macro 6: even memory 143:128 (top), odd memory 11:0 (bottom) and 47:12
  // (middle)
  logic [15:0] memory_top_0;
  logic [15:0] memory_top_1;
  logic [15:0] memory_top_2;
  logic [11:0] memory_bottom_0;
  logic [11:0] memory_bottom_1;
  logic [11:0] memory_bottom_2;
  logic [11:0] memory_bottom_3;
  logic [35:0] memory_middle_0;
  logic [35:0] memory_middle_1;
  logic [35:0] memory_middle_2;

  always_ff @(posedge capture_clk) begin
    case (memory_step)
      2'd0: begin
        memory_bottom_1 <= captured[1][131:120];
        memory_bottom_3 <= captured[3][131:120];
      end
      2'd1: begin
        memory_top_0    <= captured[0][131:116];
        memory_top_1    <= captured[2][131:116];
        memory_middle_0 <= captured[1][35:0];
        memory_middle_1 <= captured[3][35:0];
      end
      2'd2: begin
        memory_bottom_0 <= captured[0][131:120];
        memory_bottom_2 <= captured[2][131:120];
      end
      default: begin
        memory_top_1    <= captured[3][131:116];
        memory_top_2    <= memory_top_1;
        memory_middle_0 <= captured[0][35:0];
        memory_middle_2 <= captured[2][35:0];
      end
    endcase
  end

  // words of every step, one per macro
  logic [63:0] words [4][9];

  always_comb begin
    // step 0
    words[0][0] = captured[0][63:0];
    words[0][1] = {field_lower_1, field_upper_1};
    words[0][2] = captured[1][71:8];
    words[0][3] = {16'd0, captured[1][119:72]};
    words[0][4] = {even_late[51:0], even_late_memory};
    words[0][5] = even_late[115:52];
    words[0][6] = {memory_middle_1, memory_bottom_3, memory_top_1};
    words[0][7] = odd_late[99:36];
    words[0][8] = {32'd0, odd_late[131:100]};

    // step 1
    words[1][0] = even_late[63:0];
    words[1][1] = field_word;
    words[1][2] = odd_late[71:8];
    words[1][3] = {16'd0, odd_late[119:72]};
    words[1][4] = {captured[0][51:0], even_memory};
    words[1][5] = captured[0][115:52];
    words[1][6] = {memory_middle_0, memory_bottom_0, memory_top_0};
    words[1][7] = captured[1][99:36];
    words[1][8] = {32'd0, captured[1][131:100]};

    // step 2
    words[2][0] = captured[1][63:0];
    words[2][1] = {field_lower_0, captured[1][119:64]};
    words[2][2] = captured[0][71:8];
    words[2][3] = {16'd0, captured[0][119:72]};
    words[2][4] = {even_late[51:0], even_late_memory};
    words[2][5] = even_late[115:52];
    words[2][6] = {memory_middle_2, memory_bottom_2, memory_top_2};
    words[2][7] = odd_late[99:36];
    words[2][8] = {32'd0, odd_late[131:100]};

    // step 3
    words[3][0] = even_late[63:0];
    words[3][1] = {field_lower_0, field_upper_0};
    words[3][2] = odd_late[71:8];
    words[3][3] = {16'd0, odd_late[119:72]};
    words[3][4] = {captured[1][51:0], even_memory};
    words[3][5] = captured[1][115:52];
    words[3][6] = {memory_middle_0, memory_bottom_1, captured[1][131:116]};
    words[3][7] = captured[0][99:36];
    words[3][8] = {32'd0, captured[0][131:100]};
  end

  // ==========================================================================
  // Output FIFO writes
  // ==========================================================================

  // {late, tile row} of the staging table for steps 3 to 0, macro 0 in the
  // low entry
  localparam logic [107:0] SCHEDULE = {
    3'd0, 3'd3, 3'd1, 3'd6,    // m8
    3'd0, 3'd3, 3'd1, 3'd6,    // m7
    3'd1, 3'd6, 3'd4, 3'd7,    // m6
    3'd1, 3'd2, 3'd0, 3'd7,    // m5
    3'd1, 3'd2, 3'd0, 3'd7,    // m4
    3'd2, 3'd0, 3'd3, 3'd1,    // m3
    3'd2, 3'd0, 3'd3, 3'd1,    // m2
    3'd0, 3'd1, 3'd6, 3'd7,    // m1
    3'd3, 3'd1, 3'd2, 3'd0     // m0
  };

  // Tile row j, slot half h delivers beat 2j + (h ^ j[0]).
  for (genvar macro = 0; macro < 9; macro++) begin : macro_write
    logic [3:0] step_at;
    logic       slot_half;
    logic [2:0] entry;
    logic [1:0] row;
    logic       half;
    logic       previous;
    logic       valid;
    logic [3:0] slot;

    // one-hot step and chunk[2] of this macro's copy
    always_ff @(posedge clk) begin
      if (!control_reset_n) begin
        step_at   <= 4'd1 << FIRST_CHUNK[1:0];
        slot_half <= FIRST_CHUNK[2];
      end else begin
        step_at   <= {step_at[2:0], step_at[3]};
        slot_half <= slot_half ^ step_at[3];
      end
    end

    assign entry = ({3{step_at[0]}} & SCHEDULE[12*macro +: 3])
                 | ({3{step_at[1]}} & SCHEDULE[12*macro + 3 +: 3])
                 | ({3{step_at[2]}} & SCHEDULE[12*macro + 6 +: 3])
                 | ({3{step_at[3]}} & SCHEDULE[12*macro + 9 +: 3]);

    assign row      = entry[1:0];
    assign half     = slot_half ^ entry[2];
    assign previous = entry[2] & !slot_half;
    assign valid    = previous ? previous_valid : row_valid;
    assign slot     = previous ? previous_slot : row_slot;

    assign write_enable[macro]         = go_current & valid & (int'(row) < TILE_ROWS);
    assign write_address[7*macro +: 7] = {slot, row, half ^ row[0]};
    assign write_data[64*macro +: 64]  = ({64{step_at[0]}} & words[0][macro])
                                       | ({64{step_at[1]}} & words[1][macro])
                                       | ({64{step_at[2]}} & words[2][macro])
                                       | ({64{step_at[3]}} & words[3][macro]);
  end

  // A row is complete after the last word of macro 6, in chunk 2. The flag
  // is registered in chunk 1, when the grant and the previous row are
  // already fixed for the slot, because it reaches the configuration sets
  // and s_axis_tready.
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      row_written <= 1'b0;
    end else begin
      row_written <= go_current & previous_valid & (chunk == 3'd1);
    end
  end

  assign row_written_slot = previous_slot;
  assign row_written_last = previous_last;
  assign strip_done       = row_written & previous_last;
  assign strip_done_set   = previous_set;

endmodule
