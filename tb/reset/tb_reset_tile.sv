// ============================================================================
// tb_reset_tile.sv
// Four-state reset bench of the tile
// ============================================================================

module tb_reset_tile;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;
  localparam int CONTROLS     = 17;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         north_rst_n;
  logic         north_scan_en;
  logic [3:0]   north_position;
  logic [7:0]   north_control;
  logic [23:0]  north_config;
  logic [183:0] north_slice;
  logic [132:0] west_result;

  always #5 clk = !clk;

  vep_tile dut (
    .clk            (clk),
    .south_rst_n    (rst_n),
    .north_rst_n    (north_rst_n),
    .south_scan_en  (1'b0),
    .north_scan_en  (north_scan_en),
    .south_position (4'd0),
    .north_position (north_position),
    .south_control  (8'd0),
    .north_control  (north_control),
    .south_config   ({1'b0, 23'bx}),
    .north_config   (north_config),
    .south_slice    ({1'b0, 183'bx}),
    .north_slice    (north_slice),
    .east_result    ({1'b0, 132'bx}),
    .west_result    (west_result),
    .north_own_in   (24'bx),
    .north_own_out  (),
    .south_own_in   (24'bx),
    .south_own_out  (),
    .east_own_in    (24'bx),
    .east_own_out   (),
    .west_own_in    (24'bx),
    .west_own_out   (),
    .north_fwd_in   (24'bx),
    .north_fwd_out  (),
    .south_fwd_in   (24'bx),
    .south_fwd_out  (),
    .east_fwd_in    (24'bx),
    .east_fwd_out   (),
    .west_fwd_in    (24'bx),
    .west_fwd_out   (),
    .south_scan_in  (2'bx),
    .north_scan_out (),
    .north_scan_in  (2'bx),
    .south_scan_out ()
  );

  // Control outputs
  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];

  assign controls = {north_rst_n, north_scan_en, north_position, north_control,
                     north_config[23], north_slice[183], west_result[132]};

  initial begin
    names[16] = "north_rst_n";
    names[15] = "north_scan_en";
    for (int index = 0; index < 4; index++) begin
      names[11 + index] = $sformatf("north_position[%0d]", index);
    end
    for (int index = 0; index < 8; index++) begin
      names[3 + index] = $sformatf("north_control[%0d]", index);
    end
    names[2] = "north_config[23]";
    names[1] = "north_slice[183]";
    names[0] = "west_result[132]";
  end

  // Reset and checks
  int errors = 0;

  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      #1;
      if (cycle >= RESET_CYCLES) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
            if (errors < 20) begin
              $display("RESET FAIL cycle %0d (%0d after release): %s is %b",
                       cycle, cycle - RESET_CYCLES, names[index], controls[index]);
            end
            errors++;
          end
        end
      end
    end
    $display("RESET checked %0d control outputs for %0d cycles after %0d cycles of reset",
             CONTROLS, CHECK_CYCLES, RESET_CYCLES);
    if (errors != 0) begin
      $display("RESET FAIL %0d unknown control values", errors);
      $fatal(1);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
