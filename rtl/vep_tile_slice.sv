// ============================================================================
// vep_tile_slice.sv
// Input slice capture and result slice insertion
// ============================================================================

module vep_tile_slice (
  input  logic         clk,
  input  logic         pipeline_clk,
  input  logic         go,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [1:0]   row,
  input  logic [1:0]   x,
  input  logic [2:0]   phase,

  // Input slice {valid, half, row[1:0], data[179:0]}
  input  logic [183:0] south_slice,
  output logic [183:0] north_slice,
  output logic [359:0] record_n,

  // Result slice {valid, data[131:0]}
  input  logic [132:0] east_result,
  output logic [132:0] west_result,
  input  logic         result_valid,
  input  logic [131:0] result_low,
  input  logic [131:0] result_high
);

  // ---------------------------------------------------------------------------
  // Input slice
  // ---------------------------------------------------------------------------

  logic         slice_valid_q;
  logic [182:0] slice_q;

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      slice_valid_q <= 1'b0;
    end else begin
      slice_valid_q <= south_slice[183];
    end
    slice_q <= south_slice[182:0];
  end

  assign north_slice = {slice_valid_q, slice_q};

  // Staging halves, captured straight from the south input
  logic [179:0] staging_q [2];

  for (genvar half = 0; half < 2; half++) begin : g_staging
    logic capture;
    logic staging_clk;

    assign capture = south_slice[183] && (south_slice[182] == half) && (south_slice[181:180] == row);

    vep_clock_gate gate (
      .clk         (clk),
      .enable      ((go && capture) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    logic [179:0] staging;

    always_ff @(posedge staging_clk) begin
      staging <= south_slice[179:0];
    end

    assign staging_q[half] = staging;
  end

  // The record leaves complemented: the kit's flops have an inverted output
  // only, and the registers that take it hold the complement in turn.
  assign record_n = ~{staging_q[1], staging_q[0]};

  // ---------------------------------------------------------------------------
  // Result slice
  // ---------------------------------------------------------------------------

  logic         result_valid_q;
  logic [131:0] result_q;
  logic         insert_low;
  logic         insert_high;

  // Tile x inserts its low half in phase x and its high half in phase x + 1
  assign insert_low  = (phase == {1'b0, x});
  assign insert_high = (phase == {1'b0, x} + 3'd1);

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      result_valid_q <= 1'b0;
    end else if (insert_low || insert_high) begin
      result_valid_q <= result_valid;
    end else begin
      result_valid_q <= east_result[132];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (insert_low) begin
      result_q <= result_low;
    end else if (insert_high) begin
      result_q <= result_high;
    end else begin
      result_q <= east_result[131:0];
    end
  end

  assign west_result = {result_valid_q, result_q};

endmodule
