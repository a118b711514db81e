// ============================================================================
// vep_stream_out.sv
// Output FIFO reads and output stream registers
// ============================================================================

module vep_stream_out #(
  parameter int TILE_COUNT = 16
) (
  input  logic          clk,
  input  logic          control_reset_n,
  input  logic          control_reset_n_next,
  input  logic          scan_en,

  // rows written by the collection
  input  logic          row_written,
  input  logic [3:0]    row_written_slot,
  input  logic          row_written_last,
  output logic          output_row_freed,

  // output SRAM read ports, macro k at bits 64k
  output logic          read_enable,
  output logic [62:0]   read_address,
  input  logic [575:0]  read_data,

  // output stream
  output logic [1023:0] m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast
);

  localparam int BEATS     = TILE_COUNT / 2;
  localparam int ROW_SLOTS = 16;

  // ==========================================================================
  // Complete rows
  // ==========================================================================

  logic       last_flags [ROW_SLOTS];
  logic [4:0] rows_complete;
  logic [3:0] read_slot;
  logic [2:0] read_beat;
  logic       row_read_done;

  always_ff @(posedge clk) begin
    if (row_written) begin
      last_flags[row_written_slot] <= row_written_last;
    end
  end

  // A row read out leaves the count a cycle late, when the sequencer sees
  // it free. The count of rows left to read allows for it.
  logic rows_available;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      rows_complete <= 5'd0;
    end else begin
      rows_complete <= rows_complete + 5'(row_written) - 5'(output_row_freed);
    end
  end

  assign rows_available = rows_complete > 5'(output_row_freed);

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // A beat waits in the macros' read data, in the skid register or in the
  // output register, and leaves the macros as soon as a register is free. A
  // read is issued only while the three places hold at most two beats, so
  // the beat it replaces always moves on in the same cycle and
  // m_axis_tready reaches only the registers at the port.
  logic macro_valid;
  logic macro_last;
  logic skid_valid;
  logic skid_last;
  logic output_hold;
  logic output_advance;
  logic skid_load;

  assign output_hold    = m_axis_tvalid & !m_axis_tready;
  assign output_advance = !output_hold;
  assign skid_load      = macro_valid & (output_hold ^ skid_valid);
  assign read_enable    = rows_available & !(macro_valid & skid_valid & m_axis_tvalid);
  assign row_read_done  = read_enable & (read_beat == 3'(BEATS - 1));

  // The sequencer also sees the freed row a cycle late.
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      output_row_freed <= 1'b0;
    end else begin
      output_row_freed <= row_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      read_slot <= 4'd0;
      read_beat <= 3'd0;
    end else if (read_enable) begin
      if (row_read_done) begin
        read_slot <= read_slot + 4'd1;
        read_beat <= 3'd0;
      end else begin
        read_beat <= read_beat + 3'd1;
      end
    end
  end

  // every macro holds its part of the beat at the beat's address
  always_comb begin
    for (int macro = 0; macro < 9; macro++) begin
      read_address[7*macro +: 7] = {read_slot, read_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      macro_valid <= 1'b0;
      macro_last  <= 1'b0;
      skid_valid  <= 1'b0;
      skid_last   <= 1'b0;
    end else begin
      if (read_enable) begin
        macro_valid <= 1'b1;
        macro_last  <= last_flags[read_slot] & (read_beat == 3'(BEATS - 1));
      end else if (!(output_hold & skid_valid)) begin
        macro_valid <= 1'b0;
      end
      if (output_hold) begin
        skid_valid <= skid_valid | macro_valid;
      end else begin
        skid_valid <= skid_valid & macro_valid;
      end
      if (skid_load) begin
        skid_last <= macro_last;
      end
    end
  end

  // The port register takes the reset a cycle early, so that m_axis_tvalid
  // is already low in the first cycle of the control reset.
  always_ff @(posedge clk) begin
    if (!control_reset_n_next) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (output_advance) begin
      m_axis_tvalid <= skid_valid | macro_valid;
      m_axis_tlast  <= skid_valid ? skid_last : macro_valid & macro_last;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  logic         skid_clk;
  logic         output_clk;
  logic [527:0] macro_data;
  logic [527:0] skid_data;
  logic [527:0] output_data;

  // The clock gates open on register state alone, whenever a beat may move,
  // and the selects that m_axis_tready decides sit at the registers' D
  // inputs. A gate sees its clock earlier than the registers behind it by
  // their subtree, so an enable from the port would lose that delay against
  // the port's budget.
  logic skid_enable;
  logic output_enable;

  assign skid_enable   = macro_valid;
  assign output_enable = skid_valid | macro_valid;

  vep_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  vep_clock_gate output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // fields in macros 0 to 3, memory variables in macros 4 to 8
  logic [239:0] read_fields;
  logic [287:0] read_memory;

  assign read_fields = read_data[239:0];
  assign read_memory = read_data[543:256];
  assign macro_data  = {read_memory[287:144], read_fields[239:120], read_memory[143:0], read_fields[119:0]};

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data <= macro_data;
    end
  end

  always_ff @(posedge output_clk) begin
    if (output_advance) begin
      output_data <= skid_valid ? skid_data : macro_data;
    end
  end

  assign m_axis_tdata = {496'd0, output_data};

endmodule
