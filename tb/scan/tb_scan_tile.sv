// ============================================================================
// tb_scan_tile.sv
// Scan shift bench of the tile netlist
// ============================================================================

module tb_scan_tile;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clk = !clk;

  // Chains 0 and 1 run north, 2 and 3 south
  vep_tile dut (
    .clk            (clk),
    .south_rst_n    (1'b1),
    .north_rst_n    (),
    .south_scan_en  (1'b1),
    .north_scan_en  (),
    .south_position (4'd0),
    .north_position (),
    .south_control  (8'd0),
    .north_control  (),
    .south_config   (24'd0),
    .north_config   (),
    .south_slice    (184'd0),
    .north_slice    (),
    .east_result    (133'd0),
    .west_result    (),
    .north_own_in   (24'd0),
    .north_own_out  (),
    .south_own_in   (24'd0),
    .south_own_out  (),
    .east_own_in    (24'd0),
    .east_own_out   (),
    .west_own_in    (24'd0),
    .west_own_out   (),
    .north_fwd_in   (24'd0),
    .north_fwd_out  (),
    .south_fwd_in   (24'd0),
    .south_fwd_out  (),
    .east_fwd_in    (24'd0),
    .east_fwd_out   (),
    .west_fwd_in    (24'd0),
    .west_fwd_out   (),
    .south_scan_in  (scan_in[1:0]),
    .north_scan_out (scan_out[1:0]),
    .north_scan_in  (scan_in[3:2]),
    .south_scan_out (scan_out[3:2])
  );

  scan_shift_check #(
    .CHAINS (4)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
