// ============================================================================
// vep_distribute.sv
// Lagged input SRAM reads and the four column slices
// ============================================================================

module vep_distribute #(
  parameter int TILE_COUNT = 16
) (
  input  logic         clk,
  input  logic         control_reset_n,
  input  logic         scan_en,

  // slot grants and row history {valid, slot, last_beat, set, last}
  input  logic         go_current,
  input  logic         go_next,
  input  logic         slot_enable,
  input  logic [9:0]   history_next,
  input  logic [49:0]  history,

  // input SRAM read ports, macro k at bits 64k
  output logic [11:0]  read_enable,
  output logic [83:0]  read_address,
  input  logic [767:0] read_data,

  // column slices {valid, half, row[1:0], data[179:0]}, column x at bits 184x
  output logic [735:0] slices
);

  localparam int TILE_ROWS = TILE_COUNT / 4;
  localparam int BEATS     = TILE_COUNT / 2;
  localparam int ENTRY     = 10;

  // Read order: far tile rows first, the two column pairs alternating.
  function automatic logic [1:0] tile_row_of(input logic [2:0] position);
    return 2'(TILE_ROWS - 1 - int'(position[2:1]));
  endfunction

  function automatic logic [2:0] word_of(input logic [2:0] position);
    logic [1:0] row;
    row = tile_row_of(position);
    return {row, position[0] ^ row[0]};
  endfunction

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  // The read control and every column slice count the phase themselves, so
  // that no phase register drives selects across the die.
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // ==========================================================================
  // Read control
  // ==========================================================================

  // Addresses are registered a cycle ahead. The first-half groups are read
  // one cycle before the second-half groups, so that each half leaves its
  // output register in the cycle its slice needs it. The read of position 0
  // of the first-half groups therefore falls in phase 7 of the slot before.
  logic [ENTRY-1:0] lag0_now;
  logic [ENTRY-1:0] lag2_now;
  logic [ENTRY-1:0] lag4_now;
  logic [ENTRY-1:0] lag0_ahead;
  logic [ENTRY-1:0] lag2_ahead;
  logic [ENTRY-1:0] lag4_ahead;

  assign lag0_now   = history[ENTRY*0 +: ENTRY];
  assign lag2_now   = history[ENTRY*2 +: ENTRY];
  assign lag4_now   = history[ENTRY*4 +: ENTRY];
  assign lag0_ahead = history_next;
  assign lag2_ahead = history[ENTRY*1 +: ENTRY];
  assign lag4_ahead = history[ENTRY*3 +: ENTRY];

  function automatic logic word_present(input logic [ENTRY-1:0] entry, input logic [2:0] word);
    return entry[9] & (word <= entry[4:2]);
  endfunction

  logic [2:0]       first_position;
  logic [2:0]       second_position;
  logic             first_ahead;
  logic             second_ahead;
  logic [2:0]       first_word;
  logic [2:0]       second_word;
  logic [ENTRY-1:0] first_fields_row;
  logic [ENTRY-1:0] first_memory_row;
  logic [ENTRY-1:0] second_memory_row;
  logic [ENTRY-1:0] second_buoyancy_row;

  assign first_position      = phase + 3'd2;
  assign second_position     = phase + 3'd1;
  assign first_ahead         = phase >= 3'd6;
  assign second_ahead        = phase == 3'd7;
  assign first_word          = word_of(first_position);
  assign second_word         = word_of(second_position);
  assign first_fields_row    = first_ahead ? lag0_ahead : lag0_now;
  assign first_memory_row    = first_ahead ? lag4_ahead : lag4_now;
  assign second_memory_row   = second_ahead ? lag4_ahead : lag4_now;
  assign second_buoyancy_row = second_ahead ? lag2_ahead : lag2_now;

  logic       first_read;
  logic       first_fields_valid;
  logic       first_memory_valid;
  logic [6:0] first_fields_address;
  logic [6:0] first_memory_address;
  logic       second_read;
  logic       second_memory_valid;
  logic       second_buoyancy_valid;
  logic [6:0] second_memory_address;
  logic [6:0] second_buoyancy_address;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      first_read  <= 1'b0;
      second_read <= 1'b0;
    end else begin
      first_read  <= (first_ahead ? go_next : go_current) & (4'(first_position) < 4'(BEATS));
      second_read <= (second_ahead ? go_next : go_current) & (4'(second_position) < 4'(BEATS));
    end
  end

  always_ff @(posedge clk) begin
    first_fields_valid      <= word_present(first_fields_row, first_word);
    first_memory_valid      <= word_present(first_memory_row, first_word);
    first_fields_address    <= {first_fields_row[8:5], first_word};
    first_memory_address    <= {first_memory_row[8:5], first_word};
    second_memory_valid     <= word_present(second_memory_row, second_word);
    second_buoyancy_valid   <= word_present(second_buoyancy_row, second_word);
    second_memory_address   <= {second_memory_row[8:5], second_word};
    second_buoyancy_address <= {second_buoyancy_row[8:5], second_word};
  end

  // macros 0-3 fields, 4-5 memory low, 6-8 memory high, 9 buoyancy,
  // 10-11 moduli of the even and odd cell
  always_comb begin
    for (int macro = 0; macro < 12; macro++) begin
      if (macro < 4) begin
        read_enable[macro]        = first_read & first_fields_valid;
        read_address[7*macro +: 7] = first_fields_address;
      end else if (macro < 6) begin
        read_enable[macro]        = first_read & first_memory_valid;
        read_address[7*macro +: 7] = first_memory_address;
      end else if (macro == 9) begin
        read_enable[macro]        = second_read & second_buoyancy_valid;
        read_address[7*macro +: 7] = second_buoyancy_address;
      end else begin
        read_enable[macro]        = second_read & second_memory_valid;
        read_address[7*macro +: 7] = second_memory_address;
      end
    end
  end

  // Flags follow the macros' read data, which holds between reads.
  logic [2:0] first_flags;
  logic [2:0] second_flags;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      first_flags  <= 3'd0;
      second_flags <= 3'd0;
    end else begin
      if (first_read) begin
        first_flags <= {1'b1, first_memory_valid, first_fields_valid};
      end
      if (second_read) begin
        second_flags <= {1'b1, second_buoyancy_valid, second_memory_valid};
      end
    end
  end

  // ==========================================================================
  // SRAM output registers
  // ==========================================================================

  logic         output_clk;
  logic [359:0] first_data;
  logic [359:0] second_data;
  logic [2:0]   first_data_flags;
  logic [2:0]   second_data_flags;

  vep_clock_gate output_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    first_data  <= {read_data[64*4 +: 120], read_data[0 +: 240]};
    second_data <= {read_data[64*11 +: 64], read_data[64*10 +: 64], read_data[64*9 +: 64], read_data[64*6 +: 168]};
  end

  always_ff @(posedge output_clk) begin
    if (!control_reset_n) begin
      first_data_flags  <= 3'd0;
      second_data_flags <= 3'd0;
    end else begin
      first_data_flags  <= first_flags;
      second_data_flags <= second_flags;
    end
  end

  // first halves, record bits 179:0
  logic [179:0] first_even;
  logic [179:0] first_odd;
  logic [179:0] first_mask;

  assign first_even = {first_data[299:240], first_data[119:0]};
  assign first_odd  = {first_data[359:300], first_data[239:120]};
  assign first_mask = {{60{first_data_flags[1]}}, {120{first_data_flags[0]}}};

  // second halves, record bits 359:180
  logic [179:0] second_even;
  logic [179:0] second_odd;
  logic [179:0] second_mask;

  assign second_even = {second_data[295:232], second_data[199:168], second_data[83:0]};
  assign second_odd  = {second_data[359:296], second_data[231:200], second_data[167:84]};
  assign second_mask = {{64{second_data_flags[0]}}, {32{second_data_flags[1]}}, {84{second_data_flags[0]}}};

  // ==========================================================================
  // Column slices
  // ==========================================================================

  // Columns 0 and 1 take first halves in odd phases and second halves in
  // even ones, columns 2 and 3 the other way round.
  for (genvar x = 0; x < 4; x++) begin : column
    logic         slice_clk;
    logic [2:0]   slice_phase;
    logic [2:0]   phase_next;
    logic         use_first_next;
    logic [2:0]   position_next;
    logic [1:0]   row_next;
    logic         even_next;
    logic         use_first;
    logic [1:0]   row;
    logic         in_row;
    logic         take_first_even;
    logic         take_first_odd;
    logic         take_second_even;
    logic         take_second_odd;
    logic         carries;
    logic [179:0] half_data;

    // The selects are decoded a cycle ahead from the column's own phase
    // count, so that the 180 slice muxes hang on flops.
    assign phase_next     = control_reset_n ? slice_phase + 3'd1 : 3'd0;
    assign use_first_next = phase_next[0] ^ (x / 2 == 1);
    assign position_next  = use_first_next ? phase_next - 3'd1 : phase_next - 3'd2;
    assign row_next       = tile_row_of(position_next);
    assign even_next      = (x % 2 == 0) ^ row_next[0];

    always_ff @(posedge clk) begin
      if (!control_reset_n) begin
        slice_phase <= 3'd0;
      end else begin
        slice_phase <= slice_phase + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      use_first        <= use_first_next;
      row              <= row_next;
      in_row           <= 4'(position_next) < 4'(BEATS);
      take_first_even  <= use_first_next & even_next;
      take_first_odd   <= use_first_next & !even_next;
      take_second_even <= !use_first_next & even_next;
      take_second_odd  <= !use_first_next & !even_next;
    end

    assign carries = in_row & (use_first ? first_data_flags[2] : second_data_flags[2]);

    assign half_data = ({180{take_first_even}} & first_mask & first_even)
                     | ({180{take_first_odd}} & first_mask & first_odd)
                     | ({180{take_second_even}} & second_mask & second_even)
                     | ({180{take_second_odd}} & second_mask & second_odd);

    vep_clock_gate slice_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    logic [3:0]   slice_header;
    logic [179:0] slice_data;

    always_ff @(posedge slice_clk) begin
      if (!control_reset_n) begin
        slice_header <= 4'd0;
      end else begin
        slice_header <= {carries, !use_first, row};
      end
    end

    always_ff @(posedge slice_clk) begin
      slice_data <= half_data;
    end

    assign slices[184*x +: 184] = {slice_header, slice_data};
  end

endmodule
