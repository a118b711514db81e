// ============================================================================
// vep_stream_in.sv
// Input stream registers, row framing and input FIFO
// ============================================================================

module vep_stream_in #(
  parameter int TILE_COUNT = 16
) (
  input  logic         clk,
  input  logic         control_reset_n,
  input  logic         control_reset_n_next,
  input  logic         scan_en,

  // input stream
  input  logic [719:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // configuration packets
  output logic         packet_offer,
  output logic [197:0] packet_data,
  input  logic         packet_take,
  input  logic         packet_ready_next,
  input  logic         config_valid,
  input  logic         latest_set,
  input  logic [15:0]  latest_rows,
  output logic         strip_start,

  // FIFO head for the sequencer
  output logic [4:0]   rows_waiting,
  output logic         last_row_waiting,
  output logic [3:0]   head_slot,
  output logic         head_first,
  output logic         head_last,
  output logic         head_set,
  output logic [2:0]   head_last_beat,
  input  logic         row_take,
  input  logic         row_free,

  // input SRAM write port, shared by all 12 macros
  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [767:0] write_data
);

  localparam int BEATS     = TILE_COUNT / 2;
  localparam int ROW_SLOTS = 16;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic         accept;
  logic         hold;
  logic         beat_valid;
  logic         beat_user;
  logic         beat_last;
  logic [719:0] beat_data;
  logic         data_clk;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      beat_valid <= 1'b0;
      beat_user  <= 1'b0;
      beat_last  <= 1'b0;
    end else if (!hold) begin
      beat_valid <= accept;
      beat_user  <= s_axis_tuser;
      beat_last  <= s_axis_tlast;
    end
  end

  vep_clock_gate data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= s_axis_tdata;
  end

  // ==========================================================================
  // Configuration beats
  // ==========================================================================

  logic config_beat;
  logic config_dropping;

  assign config_beat  = beat_valid & beat_user;
  assign packet_offer = config_beat & beat_last & !config_dropping;
  assign packet_data  = beat_data[197:0];

  // A packet that cannot be written yet stays in the input register.
  assign hold = packet_offer & !packet_take;

  // A long packet is dropped up to and including its tlast, so every
  // configuration beat with tlast low starts or continues the drop.
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      config_dropping <= 1'b0;
    end else if (config_beat) begin
      config_dropping <= !beat_last;
    end
  end

  // ==========================================================================
  // Row framing
  // ==========================================================================

  logic        strip_open;
  logic        tail_dropping;
  logic        strip_set;
  logic        rows_counted;
  logic [15:0] rows_left;
  logic        first_row;
  logic [2:0]  beat_index;
  logic [3:0]  write_slot;

  logic        data_beat;
  logic        write_beat;
  logic        start_drop;
  logic        row_set;
  logic        row_first;
  logic        row_end;
  logic        count_end;
  logic        strip_end_row;

  // A row that ends in the strip's first beat ends with tlast, so the row
  // count only matters once the strip is open.
  assign data_beat     = beat_valid & !beat_user;
  assign strip_start   = data_beat & !tail_dropping & !strip_open & config_valid;
  assign write_beat    = data_beat & !tail_dropping & (strip_open | config_valid);
  assign start_drop    = data_beat & !tail_dropping & !strip_open & !config_valid & !beat_last;
  assign row_set       = strip_open ? strip_set : latest_set;
  assign row_first     = !strip_open | first_row;
  assign row_end       = write_beat & (beat_last | (beat_index == 3'(BEATS - 1)));
  assign count_end     = strip_open & rows_counted & (rows_left == 16'd1);
  assign strip_end_row = row_end & (beat_last | count_end);

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      strip_open    <= 1'b0;
      tail_dropping <= 1'b0;
      beat_index    <= 3'd0;
      write_slot    <= 4'd0;
    end else begin
      if (strip_start) begin
        strip_open <= 1'b1;
      end
      if (strip_end_row) begin
        strip_open <= 1'b0;
      end

      // rows beyond the count, or beats before any packet
      if (start_drop | (strip_end_row & !beat_last)) begin
        tail_dropping <= 1'b1;
      end else if (data_beat & tail_dropping & beat_last) begin
        tail_dropping <= 1'b0;
      end

      if (row_end) begin
        beat_index <= 3'd0;
        write_slot <= write_slot + 4'd1;
      end else if (write_beat) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // rows still allowed by the packet's row count, zero for no count
  always_ff @(posedge clk) begin
    if (strip_start) begin
      strip_set    <= latest_set;
      rows_counted <= latest_rows != 16'd0;
      rows_left    <= latest_rows;
      first_row    <= 1'b1;
    end else if (row_end) begin
      rows_left <= rows_left - 16'd1;
      first_row <= 1'b0;
    end
  end

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  logic       slot_first     [ROW_SLOTS];
  logic       slot_last      [ROW_SLOTS];
  logic       slot_set       [ROW_SLOTS];
  logic [2:0] slot_last_beat [ROW_SLOTS];
  logic [3:0] read_slot;
  logic [4:0] rows_used;
  logic [4:0] last_rows_waiting;

  always_ff @(posedge clk) begin
    if (row_end) begin
      slot_first[write_slot]     <= row_first;
      slot_last[write_slot]      <= strip_end_row;
      slot_set[write_slot]       <= row_set;
      slot_last_beat[write_slot] <= beat_index;
    end
  end

  assign head_slot      = read_slot;
  assign head_first     = slot_first[read_slot];
  assign head_last      = slot_last[read_slot];
  assign head_set       = slot_set[read_slot];
  assign head_last_beat = slot_last_beat[read_slot];

  // Complete rows and rows that still wait for lagged reads hold their slots.
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      read_slot         <= 4'd0;
      rows_used         <= 5'd0;
      rows_waiting      <= 5'd0;
      last_rows_waiting <= 5'd0;
    end else begin
      if (row_take) begin
        read_slot <= read_slot + 4'd1;
      end
      rows_used         <= rows_used + 5'(row_end) - 5'(row_free);
      rows_waiting      <= rows_waiting + 5'(row_end) - 5'(row_take);
      last_rows_waiting <= last_rows_waiting + 5'(strip_end_row) - 5'(row_take & head_last);
    end
  end

  assign last_row_waiting = last_rows_waiting != 5'd0;

  // SRAM word groups
  logic [359:0] cell_even;
  logic [359:0] cell_odd;

  assign cell_even = beat_data[359:0];
  assign cell_odd  = beat_data[719:360];

  assign write_enable  = write_beat;
  assign write_address = {write_slot, beat_index};
  assign write_data    = {cell_odd[359:296],
                          cell_even[359:296],
                          cell_odd[295:264],
                          cell_even[295:264],
                          24'd0,
                          cell_odd[263:180],
                          cell_even[263:180],
                          8'd0,
                          cell_odd[179:120],
                          cell_even[179:120],
                          16'd0,
                          cell_odd[119:0],
                          cell_even[119:0]};

  // ==========================================================================
  // Ready
  // ==========================================================================

  // s_axis_tready is registered, so it must leave room for the beat on the
  // port in this cycle and for one more. Each of them may open a row slot.
  logic [2:0] beat_index_next;
  logic       row_open_next;
  logic [4:0] rows_used_next;
  logic [4:0] rows_free_next;
  logic       free_one;
  logic       free_two;
  logic       port_data;
  logic       port_config;
  logic       port_row_end;
  logic       room;
  logic       ready_next;

  assign beat_index_next = row_end ? 3'd0 : (write_beat ? beat_index + 3'd1 : beat_index);
  assign row_open_next   = beat_index_next != 3'd0;
  assign rows_used_next  = rows_used + 5'(row_end) - 5'(row_free);
  assign rows_free_next  = 5'(ROW_SLOTS) - rows_used_next - 5'(row_open_next);
  assign free_one        = rows_free_next >= 5'd1;
  assign free_two        = rows_free_next >= 5'd2;

  assign port_data    = accept & !s_axis_tuser;
  assign port_config  = accept & s_axis_tuser;
  assign port_row_end = s_axis_tlast | (row_open_next & (beat_index_next == 3'(BEATS - 1)));

  always_comb begin
    if (!port_data) begin
      room = row_open_next | free_one;
    end else if (row_open_next) begin
      room = !port_row_end | free_one;
    end else begin
      room = port_row_end ? free_two : free_one;
    end
  end

  assign ready_next = room & !hold & !(port_config & !packet_ready_next);

  always_ff @(posedge clk) begin
    s_axis_tready <= control_reset_n_next & (!control_reset_n | ready_next);
  end

endmodule
