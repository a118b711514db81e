// ============================================================================
// tb_vep_halo.sv
// Unit bench of halo edge selection for every position
// ============================================================================

module tb_vep_halo;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic [1:0]  row;
  logic [1:0]  x;
  logic [23:0] own_value;
  logic [23:0] own_in [4];
  logic [23:0] fwd_in [4];
  logic [23:0] own_out [4];
  logic [23:0] fwd_out [4];
  logic [23:0] previous;
  logic [23:0] next;
  logic [23:0] previous2;
  logic [23:0] next2;

  // Edges: 0 north, 1 south, 2 east, 3 west
  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int EAST  = 2;
  localparam int WEST  = 3;

  always #0.5 clk = !clk;

  vep_halo dut (
    .clk           (clk),
    .row           (row),
    .x             (x),
    .own_value     (own_value),
    .north_own_in  (own_in[NORTH]),
    .south_own_in  (own_in[SOUTH]),
    .east_own_in   (own_in[EAST]),
    .west_own_in   (own_in[WEST]),
    .north_fwd_in  (fwd_in[NORTH]),
    .south_fwd_in  (fwd_in[SOUTH]),
    .east_fwd_in   (fwd_in[EAST]),
    .west_fwd_in   (fwd_in[WEST]),
    .north_own_out (own_out[NORTH]),
    .south_own_out (own_out[SOUTH]),
    .east_own_out  (own_out[EAST]),
    .west_own_out  (own_out[WEST]),
    .north_fwd_out (fwd_out[NORTH]),
    .south_fwd_out (fwd_out[SOUTH]),
    .east_fwd_out  (fwd_out[EAST]),
    .west_fwd_out  (fwd_out[WEST]),
    .previous      (previous),
    .next          (next),
    .previous2     (previous2),
    .next2         (next2)
  );

  int errors = 0;

  task automatic check(input string what, input logic [23:0] got, input logic [23:0] expected);
    if (got !== expected) begin
      errors++;
      $display("UNIT FAIL row %0d x %0d %s: got %h expected %h", row, x, what, got, expected);
    end
  endtask

  // Edges facing the next and previous columns, from the table of section 4.2
  // of the block specification
  function automatic int next_edge(input int tile_row, input int tile_x);
    if (tile_row % 2 == 0) begin
      return (tile_x == 3) ? NORTH : EAST;
    end
    return (tile_x == 0) ? NORTH : WEST;
  endfunction

  function automatic int previous_edge(input int tile_row, input int tile_x);
    if (tile_row % 2 == 0) begin
      return (tile_x == 0) ? SOUTH : WEST;
    end
    return (tile_x == 3) ? SOUTH : EAST;
  endfunction

  initial begin
    for (int tile_row = 0; tile_row < 4; tile_row++) begin
      for (int tile_x = 0; tile_x < 4; tile_x++) begin
        int next_side;
        int previous_side;

        @(negedge clk);
        row       = 2'(tile_row);
        x         = 2'(tile_x);
        own_value = 24'(32'h0a0000 + 16 * tile_row + tile_x);
        for (int edge_index = 0; edge_index < 4; edge_index++) begin
          own_in[edge_index] = 24'(32'h100000 * (edge_index + 1) + 256 * tile_row + tile_x);
          fwd_in[edge_index] = 24'(32'h500000 + 32'h10000 * edge_index + 256 * tile_row + tile_x);
        end
        @(negedge clk);

        next_side     = next_edge(tile_row, tile_x);
        previous_side = previous_edge(tile_row, tile_x);

        check("previous", previous, own_in[previous_side]);
        check("next", next, own_in[next_side]);
        check("previous2", previous2, fwd_in[previous_side]);
        check("next2", next2, fwd_in[next_side]);

        // Every edge sends the own value; an edge that faces one side
        // forwards the value of the other
        for (int edge_index = 0; edge_index < 4; edge_index++) begin
          check("own out", own_out[edge_index], own_value);
        end
        check("forward out, next side", fwd_out[next_side], own_in[previous_side]);
        check("forward out, previous side", fwd_out[previous_side], own_in[next_side]);
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS halo");
    end else begin
      $display("UNIT FAIL halo: %0d errors", errors);
    end
    $finish;
  end

endmodule
