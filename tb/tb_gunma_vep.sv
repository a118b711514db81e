// =============================================================================
// tb_gunma_vep.sv : self-checking testbench of the cluster top
// =============================================================================

module tb_gunma_vep;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Sizes and limits
  // ===========================================================================

  parameter  int TILE_COUNT       = 16;
  localparam int BEATS_PER_ROW    = TILE_COUNT / 2;
  localparam int RECORD_BITS      = 264;
  localparam int RESULT_BITS      = 2 * RECORD_BITS;
  localparam int FIELD_COUNT      = 14;
  localparam int RESET_SAMPLES    = 5;
  localparam int CASE_DEPTH       = 2048;
  localparam int FAIL_LIMIT       = 10;
  localparam int STALL_LIMIT      = 2000;
  localparam int WATCHDOG_CYCLES  = 30000;
  localparam int DRAIN_CYCLES     = 200;
  localparam int SETS_REACH_LIMIT = 1000;
  localparam int SETS_HOLD_CYCLES = 400;
  localparam int HELD_LOW_CYCLES  = 64;
  localparam int HELD_WAIT_LIMIT  = 600;
  localparam int FULL_LOW_CYCLES  = 24;
  localparam int FULL_WAIT_LIMIT  = 800;
  localparam int SINK_BURST_MAX   = 48;
  localparam int TAIL_STOP_CYCLES = 48;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic          clk;
  logic          rst_n;
  logic [1023:0] s_axis_tdata;
  logic          s_axis_tvalid;
  logic          s_axis_tready;
  logic          s_axis_tlast;
  logic          s_axis_tuser;
  logic [1023:0] m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tready;
  logic          m_axis_tlast;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  gunma_vep dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clock and watchdog
  // ===========================================================================

  real period_ns;
  int  watchdog_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    watchdog_count <= watchdog_count + 1;
    if (watchdog_count >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog, the run has not ended after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  // Case memory
  logic [1025:0] input_beats  [CASE_DEPTH];
  logic [1024:0] output_beats [CASE_DEPTH];
  logic [1025:0] tail_beats   [CASE_DEPTH];
  logic [31:0]   case_lengths [2];
  string         case_folder;
  string         case_suffix;
  string         case_name;
  string         test_name;
  int            input_count;
  int            output_count;

  // Source
  int   source_index;
  int   source_limit;
  logic source_offer;
  logic source_prompt;
  logic source_junk;
  int   source_gap_percent;
  int   source_pause_per_mille;
  int   source_pause;
  logic input_taken;
  logic input_waiting;
  int   accepted_index;

  // Sink
  int   sink_index;
  logic sink_hold;
  int   sink_gap_percent;
  int   sink_pause_per_mille;
  int   sink_pause;
  logic output_taken;
  logic output_seen;
  logic output_held;
  logic [1023:0] held_data;
  logic          held_last;
  int   strip_number;
  int   strip_first_beat;
  int   tlast_count;

  // Reset tracking
  logic                     reset_active;
  logic [RESET_SAMPLES-1:0] reset_samples;
  logic                     reset_seen;
  logic                     in_reset;
  logic                     was_in_reset;

  // Counters
  logic [31:0] random_state;
  int          cycle_count;
  int          stall_cycles;
  int          fail_count;
  int          first_output_cycle;
  int          last_output_cycle;
  real         first_output_ns;
  real         last_input_ns;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle_count);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", fail_count, test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    fail_count++;
    if (fail_count <= FAIL_LIMIT) begin
      $display("BENCH FAIL: %s", message);
    end
    if (fail_count == FAIL_LIMIT) begin
      finish_run();
    end
  endtask

  function automatic string field_name(int field);
    case (field)
      0:       return "vx";
      1:       return "vz";
      2:       return "txx";
      3:       return "tzz";
      4:       return "txz";
      5:       return "rxx0";
      6:       return "rxx1";
      7:       return "rxx2";
      8:       return "rzz0";
      9:       return "rzz1";
      10:      return "rzz2";
      11:      return "rxz0";
      12:      return "rxz1";
      default: return "rxz2";
    endcase
  endfunction

  function automatic int field_value(logic [RECORD_BITS-1:0] record, int field);
    logic [RECORD_BITS-1:0] shifted;
    if (field < 5) begin
      shifted = record >> (24 * field);
      return int'(signed'(shifted[23:0]));
    end
    shifted = record >> (120 + 16 * (field - 5));
    return int'(signed'(shifted[15:0]));
  endfunction

  // Tile (j, x) that owns a strip column in the serpentine order
  function automatic string tile_name(int column);
    int row;
    int position;
    row = column / 4;
    position = (row % 2 == 0) ? column % 4 : 3 - column % 4;
    return $sformatf("tile %0d,%0d", row, position);
  endfunction

  task automatic report_mismatch(logic [1024:0] actual);
    logic [1024:0]          expected;
    logic [RECORD_BITS-1:0] expected_record;
    logic [RECORD_BITS-1:0] actual_record;
    string                  text;
    int                     beat_in_strip;
    int                     column;
    int                     differences;
    expected = output_beats[sink_index];
    beat_in_strip = sink_index - strip_first_beat;
    text = $sformatf("output beat %0d of case %s at cycle %0d (strip %0d row %0d beat %0d) mismatches:",
                     sink_index, case_name, cycle_count, strip_number,
                     beat_in_strip / BEATS_PER_ROW, beat_in_strip % BEATS_PER_ROW);
    if (expected[1024] != actual[1024]) begin
      text = {text, $sformatf(" tlast expected %0d got %0d;", expected[1024], actual[1024])};
    end
    differences = 0;
    for (int half = 0; half < 2; half++) begin
      expected_record = expected[RECORD_BITS*half +: RECORD_BITS];
      actual_record = actual[RECORD_BITS*half +: RECORD_BITS];
      column = 2 * (beat_in_strip % BEATS_PER_ROW) + half;
      for (int field = 0; field < FIELD_COUNT; field++) begin
        if (field_value(expected_record, field) != field_value(actual_record, field)) begin
          if (differences < 4) begin
            text = {text, $sformatf(" column %0d (%s) %s expected %0d got %0d;", column, tile_name(column),
                                    field_name(field), field_value(expected_record, field),
                                    field_value(actual_record, field))};
          end
          differences++;
        end
      end
    end
    if (differences > 4) begin
      text = {text, $sformatf(" %0d more fields differ", differences - 4)};
    end
    if (expected[1023:RESULT_BITS] != actual[1023:RESULT_BITS]) begin
      text = {text, " bits 1023:528 differ"};
    end
    fail(text);
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  task automatic load_case(string name);
    string stem;
    stem = {case_folder, "/", name, case_suffix};
    $readmemh({stem, ".len.hex"}, case_lengths);
    input_count = int'(case_lengths[0]);
    output_count = int'(case_lengths[1]);
    if (input_count > CASE_DEPTH || output_count > CASE_DEPTH) begin
      fail($sformatf("case %s is larger than the bench's %0d beats", name, CASE_DEPTH));
      finish_run();
    end
    if (input_count > 0) begin
      $readmemh({stem, ".in.hex"}, input_beats, 0, input_count - 1);
    end
    if (output_count > 0) begin
      $readmemh({stem, ".out.hex"}, output_beats, 0, output_count - 1);
    end
    case_name = {name, case_suffix};
  endtask

  task automatic start_case(string name);
    load_case(name);
    source_index = 0;
    source_limit = CASE_DEPTH;
    source_offer = 1'b0;
    source_prompt = 1'b1;
    source_pause = 0;
    sink_index = 0;
    strip_number = 0;
    strip_first_beat = 0;
    tlast_count = 0;
    output_seen = 1'b0;
    first_output_cycle = -1;
    last_output_cycle = -1;
    $display("case %s: %0d input beats, %0d output beats, from cycle %0d",
             case_name, input_count, output_count, cycle_count);
  endtask

  // Index of the k-th configuration beat of the case, counted from 0
  function automatic int configuration_index(int k);
    int found;
    found = 0;
    for (int index = 0; index < input_count; index++) begin
      if (input_beats[index][1025]) begin
        if (found == k) begin
          return index;
        end
        found++;
      end
    end
    return -1;
  endfunction

  // Beats of the interrupted strip, from the next unsent one to its tlast
  function automatic int strip_tail();
    int count;
    count = 0;
    if (source_index >= input_count || input_beats[source_index][1025]) begin
      return 0;
    end
    for (int index = source_index; index < input_count; index++) begin
      tail_beats[count] = input_beats[index];
      count++;
      if (!input_beats[index][1025] && input_beats[index][1024]) begin
        break;
      end
    end
    return count;
  endfunction

  task automatic prepend_tail(int count);
    for (int index = input_count - 1; index >= 0; index--) begin
      input_beats[index + count] = input_beats[index];
    end
    for (int index = 0; index < count; index++) begin
      input_beats[index] = tail_beats[index];
    end
    input_count += count;
  endtask

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [1025:0] random_beat();
    logic [1055:0] bits;
    for (int word = 0; word < 33; word++) begin
      bits[32*word +: 32] = next_random();
    end
    return bits[1025:0];
  endfunction

  // ===========================================================================
  // Drive after the falling edge, sample at the rising edge
  // ===========================================================================

  task automatic drive();
    logic [1025:0] beat;
    logic          ready;
    rst_n = !reset_active;

    // Source
    if (!source_offer && source_index < input_count && source_index < source_limit) begin
      if (source_prompt) begin
        source_offer = 1'b1;
      end else if (source_pause > 0) begin
        source_pause--;
      end else if (random_range(0, 999) < source_pause_per_mille) begin
        source_pause = random_range(5, 40);
      end else begin
        source_offer = random_range(0, 99) >= source_gap_percent;
      end
      source_prompt = 1'b0;
    end
    if (source_offer) begin
      beat = input_beats[source_index];
    end else if (source_junk) begin
      beat = random_beat();
    end else begin
      beat = '0;
    end
    s_axis_tvalid = source_offer;
    s_axis_tuser = beat[1025];
    s_axis_tlast = beat[1024];
    s_axis_tdata = beat[1023:0];

    // Sink
    ready = 1'b0;
    if (!sink_hold && sink_pause > 0) begin
      sink_pause--;
    end else if (!sink_hold && random_range(0, 999) < sink_pause_per_mille) begin
      sink_pause = random_range(10, 150);
    end else if (!sink_hold) begin
      ready = random_range(0, 99) >= sink_gap_percent;
    end
    m_axis_tready = ready;
  endtask

  task automatic sample();
    cycle_count++;

    // Reset window of five registered samples
    if (!reset_samples[0]) begin
      reset_seen = 1'b1;
    end
    in_reset = reset_seen && !(&reset_samples);
    if (in_reset && s_axis_tready) begin
      fail($sformatf("s_axis_tready high at cycle %0d while the top is in reset", cycle_count));
    end
    if (in_reset && m_axis_tvalid) begin
      fail($sformatf("m_axis_tvalid high at cycle %0d while the top is in reset", cycle_count));
    end
    if (was_in_reset && !in_reset) begin
      if (!s_axis_tready) begin
        fail($sformatf("s_axis_tready low at cycle %0d, the first cycle out of reset", cycle_count));
      end else if (source_offer) begin
        $display("beat offered since rst_n rose accepted at cycle %0d, the first cycle out of reset",
                 cycle_count);
      end
    end

    // Input handshake
    input_taken = s_axis_tvalid && s_axis_tready;
    input_waiting = s_axis_tvalid && !s_axis_tready;
    if (input_taken) begin
      accepted_index = source_index;
      source_index++;
      last_input_ns = $realtime;
      source_offer = 1'b0;
    end

    // Output protocol and comparison
    output_taken = 1'b0;
    if (reset_seen && !in_reset) begin
      if (output_held && !m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid fell at cycle %0d before output beat %0d was taken",
                       cycle_count, sink_index));
      end
      if (output_held && m_axis_tvalid && (m_axis_tdata != held_data || m_axis_tlast != held_last)) begin
        fail($sformatf("m_axis_tdata or m_axis_tlast changed at cycle %0d while output beat %0d waited",
                       cycle_count, sink_index));
      end
      if (m_axis_tvalid) begin
        output_seen = 1'b1;
        if (!output_held && |m_axis_tdata[1023:RESULT_BITS]) begin
          fail($sformatf("bits 1023:528 of output beat %0d are not zero at cycle %0d", sink_index, cycle_count));
        end
        if (sink_index >= output_count && !output_held) begin
          fail($sformatf("output beat at cycle %0d with none expected (%0d beats of case %s received)",
                         cycle_count, output_count, case_name));
        end
        if (m_axis_tready) begin
          output_taken = 1'b1;
          if (m_axis_tlast) begin
            tlast_count++;
          end
          if (sink_index < output_count) begin
            if ({m_axis_tlast, m_axis_tdata} != output_beats[sink_index]) begin
              report_mismatch({m_axis_tlast, m_axis_tdata});
            end
            if (first_output_cycle < 0) begin
              first_output_cycle = cycle_count;
              first_output_ns = $realtime;
            end
            last_output_cycle = cycle_count;
            if (output_beats[sink_index][1024]) begin
              strip_number++;
              strip_first_beat = sink_index + 1;
            end
          end
          sink_index++;
        end
      end
      output_held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
    end else begin
      output_held = 1'b0;
    end

    // Progress
    if (input_taken || output_taken || (source_index >= input_count && sink_index >= output_count)) begin
      stall_cycles = 0;
    end else begin
      stall_cycles++;
    end
    if (stall_cycles >= STALL_LIMIT) begin
      fail($sformatf("no beat moved for %0d cycles at cycle %0d: case %s, %0d of %0d input beats accepted, %0d of %0d output beats received",
                     STALL_LIMIT, cycle_count, case_name, source_index, input_count, sink_index, output_count));
      finish_run();
    end

    was_in_reset = in_reset;
    reset_samples = {reset_samples[RESET_SAMPLES-2:0], rst_n};
  endtask

  event sampled;

  always @(negedge clk) begin
    drive();
  end

  always @(posedge clk) begin
    sample();
    ->sampled;
  end

  task automatic cycle();
    @(sampled);
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic reset_design(int length);
    reset_active = 1'b1;
    repeat (length) begin
      cycle();
    end
    reset_active = 1'b0;
  endtask

  task automatic finish_case();
    while (source_index < input_count || sink_index < output_count) begin
      cycle();
    end
    repeat (DRAIN_CYCLES) begin
      cycle();
    end
    $display("case %s complete: last output beat at cycle %0d", case_name, last_output_cycle);
  endtask

  task automatic run_plain(string name);
    reset_design(8);
    start_case(name);
    finish_case();
  endtask

  task automatic run_workload();
    real rate;
    run_plain("workload");
    if (first_output_cycle >= 0) begin
      rate = 16.0 * real'(output_count) / real'(last_output_cycle - first_output_cycle + 1);
      $display("output beats %0d from cycle %0d to %0d", output_count, first_output_cycle, last_output_cycle);
      $display("FIGURE cells_per_8_cycles %.2f", rate);

      // Every tile computes in every slot from before the first output beat
      // until after the last input beat, so the tile's power window lies
      // between the two.
      $display("FIGURE sustained_start_ns %.1f", first_output_ns);
      $display("FIGURE sustained_end_ns %.1f", last_input_ns);
    end
  endtask

  task automatic run_random();
    source_junk = 1'b1;
    source_gap_percent = random_range(10, 40);
    sink_gap_percent = random_range(10, 40);
    source_pause_per_mille = 10;
    sink_pause_per_mille = 8;
    $display("source gaps %0d%%, sink gaps %0d%%", source_gap_percent, sink_gap_percent);
    reset_design(random_range(1, 8));
    start_case("random");
    finish_case();
  endtask

  // With m_axis_tready low from the start, strip A (set 0) stays in the tiles
  // once the output FIFO is full, while B (set 1) fills the input FIFO. C's
  // packet then finds both sets in use, so nothing behind it may be taken.
  task automatic run_sets();
    int packet_index;
    int waited;
    reset_design(8);
    start_case("sets");
    packet_index = configuration_index(2);
    if (packet_index < 0) begin
      fail("case sets has fewer than three configuration packets");
      finish_run();
    end
    sink_hold = 1'b1;
    waited = 0;
    while (source_index < packet_index && waited < SETS_REACH_LIMIT) begin
      cycle();
      waited++;
    end
    if (source_index < packet_index) begin
      fail($sformatf("strip C's packet was not reached with m_axis_tready low (input beat %0d of %0d)",
                     source_index, input_count));
    end
    $display("strip C's packet offered at cycle %0d", cycle_count);
    repeat (SETS_HOLD_CYCLES) begin
      cycle();
      if (input_taken && accepted_index > packet_index) begin
        fail($sformatf("beat %0d behind strip C's packet accepted at cycle %0d while strip A is held in the tiles",
                       accepted_index, cycle_count));
      end
    end
    if (source_index == packet_index + 1) begin
      $display("strip C's packet was taken and kept, the beats behind it waited %0d cycles", SETS_HOLD_CYCLES);
    end else if (source_index == packet_index) begin
      $display("strip C's packet waited %0d cycles with s_axis_tready low", SETS_HOLD_CYCLES);
    end
    sink_hold = 1'b0;
    finish_case();
  endtask

  // The source stops after strip B's first row until strip A's tlast is out
  task automatic run_pause();
    int resume_index;
    reset_design(8);
    start_case("pause");
    resume_index = configuration_index(1) + 1 + BEATS_PER_ROW;
    if (resume_index <= BEATS_PER_ROW) begin
      fail("case pause has fewer than two configuration packets");
      finish_run();
    end
    source_limit = resume_index;
    while (tlast_count == 0) begin
      cycle();
    end
    if (source_index < resume_index) begin
      fail($sformatf("strip B's first row was not accepted before strip A's m_axis_tlast at cycle %0d",
                     cycle_count));
    end
    $display("strip A's m_axis_tlast at cycle %0d, source resumes", cycle_count);
    source_limit = CASE_DEPTH;
    finish_case();
  endtask

  // The sink stops until the input FIFO is full with the source offering in
  // every cycle, then takes a burst of beats, over and over.
  task automatic run_backpressure();
    int low_cycles;
    int waited;
    int burst;
    int full_count;
    reset_design(8);
    start_case("workload");
    full_count = 0;
    while (sink_index < output_count) begin
      sink_hold = 1'b1;
      low_cycles = 0;
      waited = 0;
      while (low_cycles < FULL_LOW_CYCLES && waited < FULL_WAIT_LIMIT
             && (source_index < input_count || waited < TAIL_STOP_CYCLES)) begin
        cycle();
        waited++;
        low_cycles = input_waiting ? low_cycles + 1 : 0;
      end
      if (low_cycles >= FULL_LOW_CYCLES) begin
        full_count++;
      end
      burst = sink_index + random_range(1, SINK_BURST_MAX);
      sink_hold = 1'b0;
      while (sink_index < burst && sink_index < output_count) begin
        cycle();
      end
    end
    $display("input FIFO full with the source waiting %0d times", full_count);
    if (full_count == 0) begin
      fail("s_axis_tready never stayed low with m_axis_tready held low");
    end
    finish_case();
  endtask

  task automatic run_reset();
    int tail_count;
    int low_cycles;
    int waited;

    // Reset in mid-traffic, then the rest of the interrupted strip
    reset_design(8);
    start_case("workload");
    while (sink_index < 3 * BEATS_PER_ROW) begin
      cycle();
    end
    $display("reset at cycle %0d with results in flight", cycle_count);
    reset_design(6);
    tail_count = strip_tail();
    start_case("after_reset");
    prepend_tail(tail_count);
    $display("%0d beats of the interrupted strip sent ahead of case after_reset", tail_count);
    finish_case();

    // Reset while slots are held
    start_case("workload");
    sink_hold = 1'b1;
    while (!output_seen) begin
      cycle();
    end
    low_cycles = 0;
    waited = 0;
    while (low_cycles < HELD_LOW_CYCLES && waited < HELD_WAIT_LIMIT) begin
      cycle();
      waited++;
      low_cycles = input_waiting ? low_cycles + 1 : 0;
    end
    if (low_cycles < HELD_LOW_CYCLES) begin
      fail($sformatf("s_axis_tready did not stay low with m_axis_tready held low (cycle %0d)", cycle_count));
    end
    $display("reset at cycle %0d with slots held", cycle_count);
    reset_design(4);
    sink_hold = 1'b0;
    start_case("after_reset");
    finish_case();

    // One-cycle reset pulse while results are moving
    start_case("workload");
    while (sink_index < 5 * BEATS_PER_ROW) begin
      cycle();
    end
    cycle();
    while (!output_taken) begin
      cycle();
    end
    $display("one-cycle reset at cycle %0d", cycle_count + 1);
    reset_design(1);
    start_case("after_reset");
    finish_case();

    // One-cycle reset in the first strip after a reset, so that the next
    // strip has the same tag
    reset_design(8);
    start_case("workload");
    while (sink_index < 2 * BEATS_PER_ROW) begin
      cycle();
    end
    while (!output_taken) begin
      cycle();
    end
    $display("one-cycle reset in the first strip at cycle %0d", cycle_count + 1);
    reset_design(1);
    start_case("midpacket");
    finish_case();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    case_suffix = (TILE_COUNT == 16) ? "" : $sformatf("_c%0d", TILE_COUNT);
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    input_count = 0;
    output_count = 0;
    case_name = "none";
    source_index = 0;
    source_limit = CASE_DEPTH;
    source_offer = 1'b0;
    source_prompt = 1'b0;
    source_junk = 1'b0;
    source_gap_percent = 0;
    source_pause_per_mille = 0;
    source_pause = 0;
    input_taken = 1'b0;
    input_waiting = 1'b0;
    accepted_index = -1;
    sink_index = 0;
    sink_hold = 1'b0;
    sink_gap_percent = 0;
    sink_pause_per_mille = 0;
    sink_pause = 0;
    output_taken = 1'b0;
    output_seen = 1'b0;
    output_held = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    strip_number = 0;
    strip_first_beat = 0;
    tlast_count = 0;
    reset_active = 1'b1;
    reset_samples = '1;
    reset_seen = 1'b0;
    in_reset = 1'b0;
    was_in_reset = 1'b0;
    cycle_count = 0;
    stall_cycles = 0;
    fail_count = 0;
    first_output_cycle = -1;
    last_output_cycle = -1;

    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("run %s, seed %0d, period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "corners":      run_plain("corners");
      "midpacket":    run_plain("midpacket");
      "malformed":    run_plain("malformed");
      "rowend":       run_plain("rowend");
      "sets":         run_sets();
      "pause":        run_pause();
      "reset":        run_reset();
      "backpressure": run_backpressure();
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
