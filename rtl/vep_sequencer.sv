// ============================================================================
// vep_sequencer.sv
// Slot phase, grant rule, row history and reset
// ============================================================================

module vep_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // reset
  output logic        tile_reset_n,
  output logic        control_reset_n,
  output logic        control_reset_n_next,

  // slot timing
  output logic        go_current,
  output logic        go_next,
  output logic        slot_enable,
  output logic [7:0]  control_word,

  // input FIFO head
  input  logic [4:0]  rows_waiting,
  input  logic        last_row_waiting,
  input  logic [3:0]  head_slot,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_set,
  input  logic [2:0]  head_last_beat,
  output logic        row_take,
  output logic        row_free,

  // configuration and output FIFO
  input  logic [1:0]  set_delivered,
  input  logic        output_row_freed,

  // row history {valid, slot, last_beat, set, last}, lag 0 in the low entry
  output logic [9:0]  history_next,
  output logic [89:0] history
);

  localparam int ENTRY         = 10;
  localparam int DEPTH         = 9;
  localparam int DRAIN_SLOTS   = 9;
  localparam int FIRST_BACKLOG = 10;
  localparam int OUTPUT_ROWS   = 16;

  // ==========================================================================
  // Reset stretch
  // ==========================================================================

  // The tiles act on the registered sample four cycles after this register,
  // so the control reset covers the last five samples and ends with theirs.
  logic [3:0] reset_samples;

  always_ff @(posedge clk) begin
    reset_samples <= {reset_samples[2:0], rst_n};
  end

  assign control_reset_n_next = rst_n & (&reset_samples);

  always_ff @(posedge clk) begin
    control_reset_n <= control_reset_n_next;
  end

  assign tile_reset_n = reset_samples[0];

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  logic decide;
  logic slot_end;

  assign decide   = phase == 3'd2;
  assign slot_end = phase == 3'd7;

  // ==========================================================================
  // Grant rule
  // ==========================================================================

  logic       strip_open;
  logic [3:0] drain_remaining;
  logic [2:0] strip_tag;
  logic [4:0] output_rows_reserved;

  logic [4:0] backlog_needed;
  logic       head_ready;
  logic       output_room;
  logic       set_ready;
  logic       continue_strip;
  logic       start_strip;
  logic       drain_slot;
  logic       grant;
  logic       take;

  assign backlog_needed = (drain_remaining == 4'd0) ? 5'(FIRST_BACKLOG) : {1'b0, drain_remaining};
  assign head_ready     = rows_waiting != 5'd0;
  assign output_room    = output_rows_reserved < 5'(OUTPUT_ROWS);
  assign set_ready      = set_delivered[head_set];

  assign continue_strip = strip_open & head_ready & output_room & set_ready;
  assign start_strip    = !strip_open & head_ready & output_room & set_ready & (last_row_waiting | (rows_waiting >= backlog_needed));
  assign drain_slot     = !strip_open & !start_strip & (drain_remaining != 4'd0);
  assign grant          = continue_strip | start_strip | drain_slot;
  assign take           = continue_strip | start_strip;

  assign row_take = decide & take;

  // strip state
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      strip_open      <= 1'b0;
      drain_remaining <= 4'd0;
      strip_tag       <= 3'd7;
    end else if (decide) begin
      if (take) begin
        strip_open <= !head_last;
      end
      if (take & head_last) begin
        drain_remaining <= 4'(DRAIN_SLOTS);
      end else if (drain_slot) begin
        drain_remaining <= drain_remaining - 4'd1;
      end
      if (start_strip) begin
        strip_tag <= strip_tag + 3'd1;
      end
    end
  end

  // control chain word {last, first, tag, set, row_valid, go}
  logic [2:0] row_tag;

  assign row_tag = start_strip ? strip_tag + 3'd1 : strip_tag;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      control_word <= 8'd0;
      go_next      <= 1'b0;
    end else if (decide) begin
      control_word <= take ? {head_last, head_first, row_tag, head_set, 1'b1, 1'b1} : {7'd0, grant};
      go_next      <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      go_current <= 1'b0;
    end else if (slot_end) begin
      go_current <= go_next;
    end
  end

  // gates are forced open in reset
  assign slot_enable = go_current | !control_reset_n;

  // output rows granted and not yet sent
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      output_rows_reserved <= 5'd0;
    end else begin
      output_rows_reserved <= output_rows_reserved + 5'(row_take) - 5'(output_row_freed);
    end
  end

  // ==========================================================================
  // Row history
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      history_next <= '0;
    end else if (decide) begin
      history_next <= take ? {1'b1, head_slot, head_last_beat, head_set, head_last} : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      history <= '0;
    end else if (slot_end & go_next) begin
      history <= {history[ENTRY*(DEPTH-1)-1:0], history_next};
    end
  end

  // A row leaves the input FIFO after its lag-4 groups were read in this slot.
  assign row_free = slot_end & go_current & history[ENTRY*4+ENTRY-1];

endmodule
