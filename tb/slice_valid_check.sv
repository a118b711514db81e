// =============================================================================
// slice_valid_check.sv : result slice valid bit at every capture
// =============================================================================

module slice_valid_check #(
  parameter int TILE_COUNT = 16
) (
  input logic         clk,
  input logic         rst_n,
  input logic [7:0]   control_word,
  input logic [531:0] results
);

  localparam int TILE_ROWS     = TILE_COUNT / 4;
  localparam int RESET_SAMPLES = 5;
  localparam int RESULT_LAG    = 8;

  // A result captured in granted slot t belongs to the record read in slot
  // t - 4, whose stresses are formed for the lead row of slot t - 8.
  logic [RESULT_LAG+1:0]    row_valid_history;
  logic [RESET_SAMPLES-1:0] reset_samples;
  logic                     reset_seen;
  logic                     in_reset;
  logic                     was_in_reset;
  logic [2:0]               phase;
  logic                     go_next;
  logic                     row_valid_next;
  logic                     granted;
  int                       cycle_count;

  initial begin
    reset_samples     = '1;
    reset_seen        = 1'b0;
    was_in_reset      = 1'b0;
    phase             = '0;
    go_next           = 1'b0;
    row_valid_next    = 1'b0;
    granted           = 1'b0;
    row_valid_history = '0;
    cycle_count       = 0;
  end

  always @(posedge clk) begin
    int   column;
    int   half;
    int   lag;
    logic expected;
    logic captured;

    cycle_count++;

    // Reset window and slot phase
    if (!reset_samples[0]) begin
      reset_seen = 1'b1;
    end
    in_reset = reset_seen && !(&reset_samples);
    if (in_reset) begin
      phase             = '0;
      go_next           = 1'b0;
      granted           = 1'b0;
      row_valid_history = '0;
    end else if (was_in_reset) begin
      phase = '0;
    end else begin
      phase = phase + 3'd1;
    end

    // Grant and row history by slot
    if (!in_reset && phase == 3'd0) begin
      granted = go_next;
      if (granted) begin
        row_valid_history = {row_valid_history[RESULT_LAG:0], row_valid_next};
      end
    end

    // Captures of this granted cycle
    // Cell 3 half 1 of a result slot is captured in phase 0 of the next
    // granted slot, after the history has moved on by one.
    if (reset_seen && !in_reset && granted) begin
      if (phase == 3'd0) begin
        column = 3;
        half   = 1;
        lag    = RESULT_LAG + 1;
      end else begin
        column = (int'(phase) - 1) / 2;
        half   = (int'(phase) - 1) % 2;
        lag    = RESULT_LAG;
      end
      expected = row_valid_history[lag];
      for (int row = 0; row < TILE_ROWS; row++) begin
        captured = results[133*row + 132];
        // Counted by the bench, so the run ends on its closing BENCH FAIL line
        if (captured !== expected) begin
          tb_gunma_vep.fail($sformatf(
            "result slice valid of tile row %0d is %b at cycle %0d (phase %0d, tile column %0d half %0d), expected %b",
            row, captured, cycle_count, phase, column, half, expected));
        end
      end
    end

    // Chain word of the next slot
    if (!in_reset && phase == 3'd7) begin
      go_next        = control_word[0];
      row_valid_next = control_word[1];
    end

    was_in_reset  = in_reset;
    reset_samples = {reset_samples[RESET_SAMPLES-2:0], rst_n};
  end

endmodule

bind gunma_vep slice_valid_check #(
  .TILE_COUNT (TILE_COUNT)
) slice_valid (
  .clk          (clk),
  .rst_n        (rst_n),
  .control_word (control_word),
  .results      (results)
);
