// ============================================================================
// vep_config.sv
// Configuration sets, packet hold and configuration chain
// ============================================================================

module vep_config #(
  parameter int TILE_COUNT = 16
) (
  input  logic         clk,
  input  logic         control_reset_n,
  input  logic         scan_en,

  // packets from the input register
  input  logic         packet_offer,
  input  logic [197:0] packet_data,
  output logic         packet_take,
  output logic         packet_ready_next,

  // strips
  input  logic         strip_start,
  input  logic         strip_done,
  input  logic         strip_done_set,
  output logic         config_valid,
  output logic         latest_set,
  output logic [15:0]  latest_rows,
  output logic [1:0]   set_delivered,

  // chain word {valid, set, addr[3:0], data[17:0]}
  output logic [23:0]  config_word
);

  localparam int WORDS      = 12;
  localparam int LAST_COUNT = 15;

  // ==========================================================================
  // Set allocation
  // ==========================================================================

  logic        newest_set;
  logic [15:0] set_rows    [2];
  logic [4:0]  strips_using [2];
  logic        busy;
  logic [3:0]  word_count;
  logic        busy_set;
  logic        target_set;
  logic        packet_ready;

  // A packet goes to the set that the newest strip does not use, and waits
  // while older strips still use that set.
  assign target_set   = !newest_set;
  assign packet_ready = !busy & (strips_using[target_set] == 5'd0);
  assign packet_take  = packet_offer & packet_ready;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      config_valid <= 1'b0;
      latest_set   <= 1'b0;
      newest_set   <= 1'b1;
    end else begin
      if (packet_take) begin
        config_valid <= 1'b1;
        latest_set   <= target_set;
      end
      if (strip_start) begin
        newest_set <= latest_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_take) begin
      set_rows[target_set] <= packet_data[197:182];
    end
  end

  assign latest_rows = set_rows[latest_set];

  // strips started and not yet written to the output FIFO
  logic [4:0] strips_using_next [2];

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      strips_using_next[set] = strips_using[set];
      if (strip_start & (latest_set == 1'(set))) begin
        strips_using_next[set] = strips_using_next[set] + 5'd1;
      end
      if (strip_done & (strip_done_set == 1'(set))) begin
        strips_using_next[set] = strips_using_next[set] - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (!control_reset_n) begin
        strips_using[set] <= 5'd0;
      end else begin
        strips_using[set] <= strips_using_next[set];
      end
    end
  end

  // Taking a packet next cycle must be certain, because the input register
  // accepts a beat behind it only then.
  logic busy_next;
  logic newest_set_next;

  assign busy_next         = packet_take | (busy & (word_count != 4'(LAST_COUNT)));
  assign newest_set_next   = strip_start ? latest_set : newest_set;
  assign packet_ready_next = !busy_next & (strips_using_next[!newest_set_next] == 5'd0);

  // ==========================================================================
  // Configuration chain
  // ==========================================================================

  logic [197:0] packet;
  logic         packet_clk;

  vep_clock_gate packet_gate (
    .clk         (clk),
    .enable      (packet_take),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= packet_data;
  end

  // Words 0 to 11 go out one per cycle, then four idle cycles pass before
  // the set counts as delivered.
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      busy          <= 1'b0;
      word_count    <= 4'd0;
      busy_set      <= 1'b0;
      set_delivered <= 2'b00;
    end else if (packet_take) begin
      busy                      <= 1'b1;
      word_count                <= 4'd0;
      busy_set                  <= target_set;
      set_delivered[target_set] <= 1'b0;
    end else if (busy) begin
      word_count <= word_count + 4'd1;
      if (word_count == 4'(LAST_COUNT)) begin
        busy                    <= 1'b0;
        set_delivered[busy_set] <= 1'b1;
      end
    end
  end

  logic [17:0] packet_words [WORDS];
  logic [17:0] word_data;

  always_comb begin
    for (int word = 0; word < WORDS - 1; word++) begin
      packet_words[word] = packet[18*word +: 18];
    end
    packet_words[WORDS-1] = 18'(TILE_COUNT - 1);
  end

  assign word_data = (word_count < 4'(WORDS)) ? packet_words[word_count] : 18'd0;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      config_word <= 24'd0;
    end else begin
      config_word <= {busy & (word_count < 4'(WORDS)), busy_set, word_count, word_data};
    end
  end

endmodule
