// ============================================================================
// tb_vep_back.sv
// Unit bench of result collection, output FIFO and stream
// ============================================================================

module tb_vep_back;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int TILE_COUNT = 16;

  localparam int TILE_ROWS = TILE_COUNT / 4;
  localparam int BEATS     = TILE_COUNT / 2;
  localparam int ROW_SLOTS = 16;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [3:0]    reset_samples = 4'd0;
  logic          control_reset_n = 1'b0;
  logic          control_reset_n_next;
  logic [2:0]    phase = 3'd0;
  logic          go_current = 1'b0;
  logic          slot_enable;
  logic [9:0]    result_row = 10'd0;
  logic [531:0]  results;
  logic [8:0]    write_enable;
  logic [62:0]   write_address;
  logic [575:0]  write_data;
  logic          row_written;
  logic [3:0]    row_written_slot;
  logic          row_written_last;
  logic          strip_done;
  logic          strip_done_set;
  logic          output_row_freed;
  logic          read_enable;
  logic [62:0]   read_address;
  logic [575:0]  read_data;
  logic [1023:0] m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b0;
  logic          m_axis_tlast;

  // reset stretch of the sequencer
  assign control_reset_n_next = rst_n & (&reset_samples);
  assign slot_enable          = go_current | !control_reset_n;

  vep_collect #(.TILE_COUNT(TILE_COUNT)) collect (
    .scan_en (1'b0),
    .*
  );

  for (genvar macro = 0; macro < 9; macro++) begin : output_fifo
    vep_sram_128x64 sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address[7*macro +: 7]),
      .read_data     (read_data[64*macro +: 64]),
      .write_enable  (write_enable[macro]),
      .write_address (write_address[7*macro +: 7]),
      .write_data    (write_data[64*macro +: 64])
    );
  end

  vep_stream_out #(.TILE_COUNT(TILE_COUNT)) stream_out (
    .scan_en (1'b0),
    .*
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Rows and the expected layout
  // ==========================================================================

  typedef struct {
    logic [263:0] cells [16];
    logic         valid;
    logic         set;
    logic         last;
  } row_t;

  int unsigned random_state;
  int          errors = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [263:0] random_cell();
    logic [263:0] record;
    for (int word = 0; word < 9; word++) begin
      record[32*word +: 32] = next_random();
    end
    return record;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Output FIFO word of beat b: macros 0-3 hold the fields of cells 2b and
  // 2b+1, macros 4-8 their memory variables, even cell in the low bits.
  function automatic logic [575:0] fifo_word(row_t row, int beat);
    logic [263:0] even;
    logic [263:0] odd;
    even = row.cells[2*beat];
    odd  = row.cells[2*beat+1];
    return {32'd0, odd[263:120], even[263:120], 16'd0, odd[119:0], even[119:0]};
  endfunction

  // strip column of tile (j, x), section 4.2
  function automatic int column_of(int row, int x);
    return row % 2 == 0 ? 4 * row + x : 4 * row + 3 - x;
  endfunction

  // ==========================================================================
  // Slots and result slices
  // ==========================================================================

  // The bench plays the sequencer and the west ports of tile column 0:
  // west_result of tile (j, 0) holds cell x, half h in phase 2x + h + 1 of a
  // granted slot, and the last half in phase 0 of the next granted slot. In
  // held slots the slices carry noise, which the frozen capture must never
  // see.
  int   hold_percent = 0;
  int   valid_percent = 100;
  int   ready_percent = 100;
  int   rows_to_send = 0;
  int   rows_sent = 0;
  row_t current_row;
  row_t slice_row;
  row_t last_slice_row;
  int   reserved_rows = 0;
  int   next_slot = 0;
  logic [531:0] noise;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      if (row >= TILE_ROWS) begin
        results[133*row +: 133] = 133'd0;
      end else if (go_current && phase == 3'd0) begin
        results[133*row +: 133] = {last_slice_row.valid, last_slice_row.cells[column_of(row, 3)][263:132]};
      end else if (go_current) begin
        results[133*row +: 133] = {slice_row.valid,
                                   slice_row.cells[column_of(row, (int'(phase) - 1) / 2)][132*int'(!phase[0]) +: 132]};
      end else begin
        results[133*row +: 133] = noise[133*row +: 133];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  row_t slot_rows [ROW_SLOTS];
  logic collecting [ROW_SLOTS];
  logic written [ROW_SLOTS][9][8];
  int   collect_order [$];
  logic [528:0] expected_beats [$];
  int   rows_written = 0;
  int   beats_checked = 0;
  int   held_slots = 0;
  int   held_after_row = 0;
  int   first_beat_cycle = -1;
  int   last_beat_cycle = -1;
  int   cycle = 0;
  logic output_waiting = 1'b0;
  logic [1024:0] waiting_beat;

  task automatic clear_state();
    current_row.valid = 1'b0;
    reserved_rows = 0;
    next_slot = 0;
    collect_order.delete();
    expected_beats.delete();
    for (int slot = 0; slot < ROW_SLOTS; slot++) begin
      collecting[slot] = 1'b0;
    end
  endtask

  // next granted slot: a strip row when the output FIFO has room, or a drain row
  task automatic start_slot();
    row_t row;
    logic grant;
    row.valid = rows_sent < rows_to_send && random_range(1, 100) <= valid_percent;
    row.set   = 1'(next_random());
    row.last  = next_random() % 4 == 0;
    for (int column = 0; column < 16; column++) begin
      row.cells[column] = column < TILE_COUNT ? random_cell() : 264'd0;
    end
    grant = random_range(1, 100) > hold_percent && !(row.valid && reserved_rows >= ROW_SLOTS);
    go_current <= grant;
    if (!grant) begin
      held_slots++;
      if (current_row.valid) begin
        held_after_row++;
      end
      return;
    end
    current_row = row;
    last_slice_row <= slice_row;
    slice_row      <= row;
    result_row <= {row.valid, 7'(next_random()), row.set, row.last};
    if (row.valid) begin
      slot_rows[next_slot] = row;
      collecting[next_slot] = 1'b1;
      for (int macro = 0; macro < 9; macro++) begin
        for (int beat = 0; beat < 8; beat++) begin
          written[next_slot][macro][beat] = 1'b0;
        end
      end
      collect_order.push_back(next_slot);
      for (int beat = 0; beat < BEATS; beat++) begin
        logic [528:0] expected;
        expected[263:0]   = row.cells[2*beat];
        expected[527:264] = row.cells[2*beat+1];
        expected[528]     = row.last && beat == BEATS - 1;
        expected_beats.push_back(expected);
      end
      next_slot = (next_slot + 1) % ROW_SLOTS;
      reserved_rows++;
      rows_sent++;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    noise <= {20'(next_random()), {16{next_random()}}};
    m_axis_tready <= random_range(1, 100) <= ready_percent;
    reset_samples   <= {reset_samples[2:0], rst_n};
    control_reset_n <= control_reset_n_next;

    if (!control_reset_n) begin
      phase <= 3'd0;
      go_current <= 1'b0;
      output_waiting = 1'b0;
      clear_state();
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high in reset");
      end
    end else begin
      phase <= phase + 3'd1;

      // writes: once per word, only in granted cycles, with the layout
      for (int macro = 0; macro < 9; macro++) begin
        if (write_enable[macro]) begin
          int slot;
          int beat;
          slot = int'(write_address[7*macro+3 +: 4]);
          beat = int'(write_address[7*macro +: 3]);
          if (!go_current) begin
            fail($sformatf("macro %0d written in a held slot", macro));
          end else if (!collecting[slot]) begin
            fail($sformatf("macro %0d written in slot %0d, which is not under collection", macro, slot));
          end else if (beat >= BEATS) begin
            fail($sformatf("macro %0d written at beat %0d", macro, beat));
          end else if (written[slot][macro][beat]) begin
            fail($sformatf("macro %0d beat %0d of slot %0d written twice", macro, beat, slot));
          end else begin
            logic [575:0] expected;
            expected = fifo_word(slot_rows[slot], beat);
            written[slot][macro][beat] = 1'b1;
            if (write_data[64*macro +: 64] !== expected[64*macro +: 64]) begin
              fail($sformatf("macro %0d beat %0d of slot %0d: %h, expected %h", macro, beat, slot,
                             write_data[64*macro +: 64], expected[64*macro +: 64]));
            end
          end
        end
      end

      // a written row is complete in the macros, in order
      if (row_written) begin
        if (collect_order.size() == 0) begin
          fail("row written with no row under collection");
        end else begin
          int slot;
          slot = collect_order.pop_front();
          if (int'(row_written_slot) != slot) begin
            fail($sformatf("row written in slot %0d, expected %0d", row_written_slot, slot));
          end
          for (int macro = 0; macro < 9; macro++) begin
            for (int beat = 0; beat < BEATS; beat++) begin
              if (!written[slot][macro][beat]) begin
                fail($sformatf("row of slot %0d written without macro %0d beat %0d", slot, macro, beat));
              end
            end
          end
          if (row_written_last != slot_rows[slot].last || strip_done != slot_rows[slot].last) begin
            fail($sformatf("row of slot %0d: last %b, strip done %b, expected %b", slot,
                           row_written_last, strip_done, slot_rows[slot].last));
          end
          if (strip_done && strip_done_set != slot_rows[slot].set) begin
            fail($sformatf("strip done for set %b, expected %b", strip_done_set, slot_rows[slot].set));
          end
          collecting[slot] = 1'b0;
          rows_written++;
        end
      end
      if (read_enable && collecting[read_address[6:3]]) begin
        fail($sformatf("slot %0d read while under collection", read_address[6:3]));
      end

      // output beats
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected_beats.size() == 0) begin
          fail("output beat with none expected");
        end else begin
          logic [528:0] expected;
          expected = expected_beats.pop_front();
          if ({m_axis_tlast, m_axis_tdata[527:0]} !== expected || m_axis_tdata[1023:528] !== '0) begin
            fail($sformatf("output beat %0d differs, last %b expected %b", beats_checked, m_axis_tlast, expected[528]));
          end
        end
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        beats_checked++;
      end
      if (m_axis_tlast && !m_axis_tvalid) begin
        fail("m_axis_tlast high without m_axis_tvalid");
      end

      // a beat on offer stays until it is taken
      if (output_waiting && !m_axis_tvalid) begin
        fail("m_axis_tvalid fell before the beat was taken");
      end else if (output_waiting && {m_axis_tlast, m_axis_tdata} !== waiting_beat) begin
        fail("output beat changed while it waited");
      end
      output_waiting = m_axis_tvalid && !m_axis_tready;
      waiting_beat   = {m_axis_tlast, m_axis_tdata};

      reserved_rows = reserved_rows - int'(output_row_freed);
      if (phase == 3'd7) begin
        start_slot();
      end
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  string scenario;

  task automatic reset_for(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_until_done(int limit);
    int waited;
    waited = 0;
    while ((rows_sent < rows_to_send || expected_beats.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("run stopped: %0d of %0d rows sent, %0d beats still expected",
                     rows_sent, rows_to_send, expected_beats.size()));
    end
    repeat (100) @(posedge clk);
  endtask

  // every slot granted and both ends ready: one row leaves every slot
  task automatic scenario_steady();
    rows_to_send = 60;
    reset_for(6);
    run_until_done(20000);
    if (last_beat_cycle - first_beat_cycle + 1 != 8 * (rows_to_send - 1) + BEATS) begin
      fail($sformatf("%0d rows took %0d cycles", rows_to_send, last_beat_cycle - first_beat_cycle + 1));
    end
  endtask

  // held slots, drain rows and a sink that pauses
  task automatic scenario_holds();
    rows_to_send = 300;
    hold_percent = 30;
    valid_percent = 80;
    ready_percent = 60;
    reset_for(6);
    run_until_done(100000);
    if (held_after_row == 0) begin
      fail("no slot was held behind a strip row");
    end
  endtask

  // a slow sink fills the output FIFO, so slots wait for room
  task automatic scenario_full();
    rows_to_send = 120;
    hold_percent = 10;
    ready_percent = 10;
    reset_for(6);
    run_until_done(200000);
  endtask

  // resets in the middle of traffic, one of a single cycle
  task automatic scenario_reset();
    rows_to_send = 400;
    hold_percent = 20;
    valid_percent = 90;
    ready_percent = 50;
    reset_for(6);
    for (int count = 0; count < 5; count++) begin
      repeat (random_range(200, 900)) @(posedge clk);
      reset_for(count == 0 ? 1 : random_range(2, 8));
    end
    run_until_done(100000);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "holds";
    end
    random_state = 32'h6a09e667 ^ 32'(seed);
    clear_state();
    case (scenario)
      "steady": scenario_steady();
      "full":   scenario_full();
      "reset":  scenario_reset();
      default:  scenario_holds();
    endcase
    $display("scenario %s: %0d rows written, %0d beats checked, %0d held slots, %0d behind a strip row",
             scenario, rows_written, beats_checked, held_slots, held_after_row);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
