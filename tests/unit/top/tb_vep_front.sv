// ============================================================================
// tb_vep_front.sv
// Unit bench of input framing, FIFO, grants and sets
// ============================================================================

module tb_vep_front;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int TILE_COUNT = 16;

  localparam int BEATS       = TILE_COUNT / 2;
  localparam int DRAIN_SLOTS = 9;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [719:0]  s_axis_tdata;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic          s_axis_tlast = 1'b0;
  logic          s_axis_tuser = 1'b0;

  logic          tile_reset_n;
  logic          control_reset_n;
  logic          control_reset_n_next;
  logic [2:0]    phase;
  logic          go_current;
  logic          go_next;
  logic          slot_enable;
  logic [7:0]    control_word;
  logic [9:0]    history_next;
  logic [89:0]   history;
  logic [4:0]    rows_waiting;
  logic          last_row_waiting;
  logic [3:0]    head_slot;
  logic          head_first;
  logic          head_last;
  logic          head_set;
  logic [2:0]    head_last_beat;
  logic          row_take;
  logic          row_free;
  logic          packet_offer;
  logic [197:0]  packet_data;
  logic          packet_take;
  logic          packet_ready_next;
  logic          config_valid;
  logic          latest_set;
  logic [15:0]   latest_rows;
  logic          strip_start;
  logic          strip_done;
  logic          strip_done_set;
  logic [1:0]    set_delivered;
  logic [23:0]   config_word;
  logic          output_row_freed;
  logic          write_enable;
  logic [6:0]    write_address;
  logic [767:0]  write_data;

  vep_sequencer sequencer (.*);

  assign phase = sequencer.phase;

  vep_config #(.TILE_COUNT(TILE_COUNT)) configuration (
    .scan_en (1'b0),
    .*
  );

  vep_stream_in #(.TILE_COUNT(TILE_COUNT)) stream_in (
    .scan_en (1'b0),
    .*
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Input FIFO contents
  // ==========================================================================

  // The bench keeps its own copy of the 12 macros' words, written through
  // the shared write port, so that a taken row can be read back.
  logic [767:0] fifo_words [128];

  always @(posedge clk) begin
    if (write_enable) begin
      fifo_words[write_address] <= write_data;
    end
  end

  // SRAM word layout of one beat (macros 0-3, 4-5, 6-8, 9, 10, 11)
  function automatic logic [767:0] pack_beat(logic [359:0] even, logic [359:0] odd);
    return {odd[359:296], even[359:296], odd[295:264], even[295:264],
            24'd0, odd[263:180], even[263:180],
            8'd0, odd[179:120], even[179:120],
            16'd0, odd[119:0], even[119:0]};
  endfunction

  // ==========================================================================
  // Stimulus and expected rows
  // ==========================================================================

  typedef struct packed {
    logic         user;
    logic         last;
    logic [719:0] data;
  } beat_t;

  typedef struct {
    logic [719:0] beats [8];
    int           last_beat;
    logic         first;
    logic         last;
    logic         set;
    int           strip;
  } row_t;

  beat_t       stream [$];
  row_t        expected_rows [$];
  int          expected_words [$];
  logic [17:0] expected_chain [$];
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

  function automatic logic [719:0] random_data();
    logic [719:0] data;
    for (int word = 0; word < 24; word++) begin
      data[30*word +: 30] = 30'(next_random());
    end
    return data;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic add_packet(logic [15:0] rows);
    beat_t beat;
    beat.user = 1'b1;
    beat.last = 1'b1;
    beat.data = random_data();
    beat.data[197:182] = rows;
    stream.push_back(beat);
  endtask

  task automatic add_long_packet(int length);
    beat_t beat;
    for (int index = 0; index < length; index++) begin
      beat.user = 1'b1;
      beat.last = index == length - 1;
      beat.data = random_data();
      stream.push_back(beat);
    end
  endtask

  // whole rows and then an optional partial row
  task automatic add_strip(int rows, int extra_beats);
    beat_t beat;
    int    total;
    total = rows * BEATS + extra_beats;
    for (int index = 0; index < total; index++) begin
      beat.user = 1'b0;
      beat.last = index == total - 1;
      beat.data = random_data();
      stream.push_back(beat);
    end
  endtask

  // Model of sections 3.2 to 3.4 for the stream from one index after reset.
  task automatic build_expected(int from);
    logic        config_seen;
    logic        config_dropping;
    logic        in_strip;
    logic        dropping;
    logic [15:0] packet_rows;
    logic [15:0] strip_rows;
    logic        latest;
    logic        newest;
    int          row_count;
    int          beat_index;
    int          strip_count;
    row_t        row;
    expected_rows.delete();
    config_seen = 1'b0;
    config_dropping = 1'b0;
    in_strip = 1'b0;
    dropping = 1'b0;
    packet_rows = 16'd0;
    strip_rows = 16'd0;
    latest = 1'b0;
    newest = 1'b1;
    row_count = 0;
    beat_index = 0;
    strip_count = 0;
    for (int index = from; index < stream.size(); index++) begin
      if (stream[index].user) begin
        if (config_dropping || !stream[index].last) begin
          config_dropping = !stream[index].last;
        end else begin
          config_seen = 1'b1;
          packet_rows = stream[index].data[197:182];
          latest = !newest;
        end
        continue;
      end
      if (dropping) begin
        dropping = !stream[index].last;
        continue;
      end
      if (!in_strip) begin
        if (!config_seen) begin
          dropping = !stream[index].last;
          continue;
        end
        in_strip = 1'b1;
        strip_rows = packet_rows;
        newest = latest;
        row_count = 0;
        beat_index = 0;
        strip_count++;
      end
      row.beats[beat_index] = stream[index].data;
      if (stream[index].last || beat_index == BEATS - 1) begin
        row.last_beat = beat_index;
        row.first = row_count == 0;
        row.last = stream[index].last || (strip_rows != 0 && row_count + 1 == int'(strip_rows));
        row.set = newest;
        row.strip = strip_count;
        expected_rows.push_back(row);
        row_count++;
        beat_index = 0;
        if (row.last) begin
          in_strip = 1'b0;
          dropping = !stream[index].last;
        end
      end else begin
        beat_index++;
      end
    end
  endtask

  // ==========================================================================
  // Source
  // ==========================================================================

  int source_index = 0;
  int valid_percent = 100;
  int hold_output = 0;
  int ready_percent = 100;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (!s_axis_tvalid && source_index < stream.size() && random_range(1, 100) <= valid_percent) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = stream[source_index];
    end else if (!s_axis_tvalid) begin
      s_axis_tdata = random_data();
      s_axis_tuser = next_random() % 2;
      s_axis_tlast = next_random() % 2;
    end
  end

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      source_index <= source_index + 1;
      #0.1;
      s_axis_tvalid = 1'b0;
    end
  end

  // ==========================================================================
  // Output side model
  // ==========================================================================

  // The collection writes the row at lag 8 in the next granted slot, and the
  // sink sends a written row in one row time when it is ready.
  logic [9:0] collected_row;
  logic       collected_valid = 1'b0;
  logic       row_written;
  int         output_rows_written = 0;
  logic       free_pulse = 1'b0;

  assign row_written      = collected_valid & go_current & (phase == 3'd0) & collected_row[9];
  assign strip_done       = row_written & collected_row[0];
  assign strip_done_set   = collected_row[1];
  assign output_row_freed = free_pulse;

  always @(posedge clk) begin
    if (!control_reset_n) begin
      collected_valid <= 1'b0;
      output_rows_written <= 0;
    end else begin
      if (go_current && phase == 3'd0) begin
        collected_row <= history[80 +: 10];
        collected_valid <= 1'b1;
      end
      output_rows_written <= output_rows_written + int'(row_written) - int'(free_pulse);
    end
  end

  always @(negedge clk) begin
    free_pulse = control_reset_n && !hold_output && output_rows_written > 0 &&
                 cycle % BEATS == 0 && random_range(1, 100) <= ready_percent;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int   taken_rows = 0;
  int   strips_taken = 0;
  int   granted_slots = 0;
  int   drain_grants = 0;
  int   held_slots = 0;
  int   first_grant_cycle = -1;
  int   last_grant_cycle = -1;
  int   slots_since_last_row = DRAIN_SLOTS;
  logic strip_in_array = 1'b0;
  int   reserved_rows = 0;
  int   set_use [2] = '{0, 0};
  int   chain_end_cycle [2] = '{-100, -100};
  int   chain_expected_set = 0;
  int   waits_on_set = 0;
  int   completed_rows [$];
  int   full_cycles = 0;

  // complete rows in the FIFO, by strip, in the order written
  int   completed_strip = 0;
  always @(posedge clk) begin
    if (control_reset_n && stream_in.row_end) begin
      if (stream_in.row_first) begin
        completed_strip++;
      end
      completed_rows.push_back(stream_in.strip_end_row ? -completed_strip : completed_strip);
    end
    if (!control_reset_n) begin
      completed_rows.delete();
    end
  end

  function automatic int rows_ready_of_head(output logic last_in);
    int count;
    int strip;
    count = 0;
    last_in = 1'b0;
    if (completed_rows.size() == 0) begin
      return 0;
    end
    strip = completed_rows[0] < 0 ? -completed_rows[0] : completed_rows[0];
    foreach (completed_rows[index]) begin
      if (completed_rows[index] != strip && completed_rows[index] != -strip) begin
        break;
      end
      count++;
      if (completed_rows[index] < 0) begin
        last_in = 1'b1;
        break;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    logic last_in;
    int   ready_rows;
    int   needed;
    if (control_reset_n) begin

      // input FIFO bound
      if (stream_in.rows_used + 5'(stream_in.beat_index != 3'd0) > 5'd16) begin
        fail("input FIFO holds more than 16 rows");
      end
      if (stream_in.rows_used + 5'(stream_in.beat_index != 3'd0) == 5'd16) begin
        full_cycles++;
      end

      // grant decisions
      if (phase == 3'd2) begin
        if (sequencer.grant) begin
          granted_slots++;
          if (first_grant_cycle < 0) begin
            first_grant_cycle = cycle;
          end
          last_grant_cycle = cycle;
        end else begin
          held_slots++;
        end
        if (sequencer.grant && !row_take) begin
          drain_grants++;
          if (strip_in_array) begin
            fail("drain row granted inside a strip");
          end
          if (slots_since_last_row >= DRAIN_SLOTS) begin
            fail("drain row granted with no unfinished strip");
          end
        end
        if (row_take && head_first) begin
          ready_rows = rows_ready_of_head(last_in);
          needed = slots_since_last_row >= DRAIN_SLOTS ? 10 : DRAIN_SLOTS - slots_since_last_row;
          if (!last_in && ready_rows < needed) begin
            fail($sformatf("strip started with %0d of %0d rows ready", ready_rows, needed));
          end
          if (cycle < chain_end_cycle[head_set] + 4) begin
            fail("strip started before its set was delivered");
          end
          strips_taken++;
        end
        if (!sequencer.grant && !strip_in_array && slots_since_last_row < DRAIN_SLOTS) begin
          fail("slot held while a strip needed drain rows");
        end
        if (!sequencer.grant && strip_in_array && rows_waiting != 0 && reserved_rows < 16 && set_delivered[head_set]) begin
          fail("slot held inside a strip with its next row ready");
        end
        if (sequencer.grant) begin
          slots_since_last_row = slots_since_last_row + 1;
        end
        if (row_take) begin
          if (reserved_rows >= 16) begin
            fail("row granted without output room");
          end
          completed_rows.pop_front();
          strip_in_array = !head_last;
          if (head_last) begin
            slots_since_last_row = 0;
          end
        end
      end

      // rows taken against the model
      if (row_take) begin
        if (expected_rows.size() == 0) begin
          fail("row taken with none expected");
        end else begin
          row_t row;
          row = expected_rows.pop_front();
          if (head_first != row.first || head_last != row.last || head_set != row.set ||
              int'(head_last_beat) != row.last_beat) begin
            fail($sformatf("row %0d of strip %0d: first %b/%b last %b/%b set %b/%b last beat %0d/%0d",
                           taken_rows, row.strip, head_first, row.first, head_last, row.last,
                           head_set, row.set, head_last_beat, row.last_beat));
          end
          for (int beat = 0; beat <= row.last_beat; beat++) begin
            if (fifo_words[{head_slot, 3'(beat)}] !== pack_beat(row.beats[beat][359:0], row.beats[beat][719:360])) begin
              fail($sformatf("row %0d beat %0d data differs in the input FIFO", taken_rows, beat));
            end
          end
        end
        taken_rows++;
      end

      // output room and set use
      reserved_rows = reserved_rows + int'(row_take) - int'(output_row_freed);
      if (strip_start) begin
        set_use[latest_set]++;
      end
      if (strip_done) begin
        set_use[strip_done_set]--;
      end
      if (packet_offer && !packet_take && set_use[!configuration.newest_set] > 0) begin
        waits_on_set++;
      end
      if (packet_take && set_use[!configuration.newest_set] > 0) begin
        fail("packet written into a set in use");
      end
      if (packet_offer && s_axis_tready) begin
        if (!packet_take) begin
          fail("s_axis_tready high behind a waiting packet");
        end
      end

      // chain words of a taken packet
      if (packet_take) begin
        expected_chain.delete();
        for (int word = 0; word < 11; word++) begin
          expected_chain.push_back(packet_data[18*word +: 18]);
        end
        expected_chain.push_back(18'(TILE_COUNT - 1));
        chain_expected_set = int'(!configuration.newest_set);
      end
      if (config_word[23]) begin
        if (expected_chain.size() == 0) begin
          fail("configuration word with no packet");
        end else if (int'(config_word[21:18]) != 12 - expected_chain.size() ||
                     config_word[17:0] != expected_chain[0] || int'(config_word[22]) != chain_expected_set) begin
          fail($sformatf("configuration word %0d wrong", config_word[21:18]));
        end else begin
          void'(expected_chain.pop_front());
        end
        if (config_word[21:18] == 4'd11) begin
          chain_end_cycle[config_word[22]] = cycle;
        end
      end
    end else begin
      slots_since_last_row = DRAIN_SLOTS;
      strip_in_array = 1'b0;
      reserved_rows = 0;
      set_use = '{0, 0};
      expected_chain.delete();
      chain_end_cycle = '{-100, -100};
    end
  end

  // ports in and after reset
  logic [4:0] reset_samples = 5'd0;
  logic       was_in_reset = 1'b1;

  always @(posedge clk) begin
    logic in_reset;
    in_reset = !(&reset_samples);
    if (in_reset && s_axis_tready) begin
      fail("s_axis_tready high in reset");
    end
    if (was_in_reset && !in_reset && !s_axis_tready) begin
      fail("s_axis_tready low in the first cycle after reset");
    end
    if (in_reset != !control_reset_n) begin
      fail("control reset does not follow the last five samples of rst_n");
    end
    was_in_reset = in_reset;
    reset_samples <= {reset_samples[3:0], rst_n};
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  string scenario;

  task automatic run_until_done(int limit);
    int waited;
    waited = 0;
    while ((source_index < stream.size() || expected_rows.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("run stopped: %0d of %0d beats sent, %0d rows still expected",
                     source_index, stream.size(), expected_rows.size()));
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic reset_for(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // every malformed case of section 3.3, with gaps on both sides
  task automatic scenario_framing();
    add_strip(2, 3);
    for (int strip = 0; strip < 60; strip++) begin
      int kind;
      int rows;
      kind = random_range(0, 9);
      rows = random_range(1, 14);
      case (kind)
        0: begin
          add_long_packet(random_range(1, 3));
          add_packet(16'(rows));
          add_strip(rows, 0);
        end
        1: begin
          add_packet(16'(rows + 5));
          add_packet(16'(rows));
          add_strip(rows, 0);
        end
        2: begin
          add_packet(16'd0);
          add_strip(rows, 0);
        end
        3: begin
          add_packet(16'(rows + 3));
          add_strip(rows, 0);
        end
        4: begin
          add_packet(16'(random_range(1, rows)));
          add_strip(rows, random_range(0, 2));
        end
        5: begin
          add_packet(16'(rows));
          add_strip(rows - 1, random_range(1, BEATS - 1));
        end
        6: begin
          add_packet(16'(rows + 1));
          add_strip(1, 0);
          stream[stream.size() - 1].last = 1'b0;
          add_packet(16'(rows));
          add_strip(rows, 0);
        end
        default: begin
          add_packet(16'(rows));
          add_strip(rows, 0);
        end
      endcase
    end
    build_expected(0);
    valid_percent = 70;
    ready_percent = 50;
    reset_for(8);
    run_until_done(200000);
  endtask

  // back-to-back strips with a packet before each, both ports ready
  task automatic scenario_throughput();
    for (int strip = 0; strip < 6; strip++) begin
      add_packet(strip == 3 ? 16'd0 : 16'd24);
      add_strip(24, 0);
    end
    build_expected(0);
    reset_for(8);
    run_until_done(100000);
    if (last_grant_cycle - first_grant_cycle + 8 != 8 * granted_slots) begin
      fail($sformatf("%0d granted slots in %0d cycles", granted_slots, last_grant_cycle - first_grant_cycle + 8));
    end
    if (drain_grants != DRAIN_SLOTS) begin
      fail($sformatf("%0d drain rows, %0d expected", drain_grants, DRAIN_SLOTS));
    end
  endtask

  // strip A (set 0) held by the sink, B (set 1) behind it, C's packet waits
  task automatic scenario_sets();
    add_packet(16'd18);
    add_strip(18, 0);
    add_packet(16'd4);
    add_strip(4, 0);
    add_packet(16'd5);
    add_strip(5, 0);
    build_expected(0);
    hold_output = 1;
    reset_for(8);
    repeat (1500) @(posedge clk);
    if (source_index != 3 + 22 * BEATS) begin
      fail($sformatf("%0d beats accepted while strip A is held, %0d expected", source_index, 3 + 22 * BEATS));
    end
    if (waits_on_set == 0) begin
      fail("packet C never waited for its set");
    end
    hold_output = 0;
    run_until_done(100000);
  endtask

  // The input FIFO fills behind a slow sink. Strips of one beat and rows of
  // one beat open and close a row slot with a single beat.
  task automatic scenario_full();
    add_packet(16'd0);
    for (int strip = 0; strip < 40; strip++) begin
      case (random_range(0, 3))
        0:       add_strip(random_range(10, 30), 0);
        1:       add_strip(random_range(1, 4), 1);
        default: add_strip(0, 1);
      endcase
    end
    build_expected(0);
    ready_percent = 8;
    reset_for(8);
    run_until_done(400000);
    if (full_cycles == 0) begin
      fail("the input FIFO never filled");
    end
  endtask

  // resets in the middle of traffic, one of a single cycle
  task automatic scenario_reset();
    for (int strip = 0; strip < 30; strip++) begin
      add_packet(16'(random_range(0, 12)));
      add_strip(random_range(1, 12), random_range(0, 2));
    end
    build_expected(0);
    valid_percent = 80;
    ready_percent = 60;
    reset_for(8);
    for (int count = 0; count < 5; count++) begin
      repeat (random_range(300, 1500)) @(posedge clk);
      reset_for(count == 0 ? 1 : random_range(2, 8));
      @(posedge clk);
      build_expected(source_index);
    end
    run_until_done(200000);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "framing";
    end
    random_state = 32'h2545f491 ^ 32'(seed);
    case (scenario)
      "throughput": scenario_throughput();
      "sets":       scenario_sets();
      "full":       scenario_full();
      "reset":      scenario_reset();
      default:      scenario_framing();
    endcase
    $display("scenario %s: %0d rows taken, %0d strips, %0d granted slots, %0d drains, %0d held, %0d set waits, %0d full cycles",
             scenario, taken_rows, strips_taken, granted_slots, drain_grants, held_slots, waits_on_set, full_cycles);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
