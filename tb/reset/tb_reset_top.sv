// ============================================================================
// tb_reset_top.sv
// Four-state reset bench of the cluster
// ============================================================================

module tb_reset_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;
  // The stream controls are low from the first cycle of the top's reset
  localparam int FIRST_CHECK  = 1;
  localparam int CONTROLS     = 3;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  logic          s_axis_tready;
  logic [1023:0] m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tlast;
  logic [7:0]    scan_out;

  always #5 clk = !clk;

  gunma_vep dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (1024'bx),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'bx),
    .s_axis_tuser  (1'bx),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .scan_in       (8'bx),
    .scan_out      (scan_out)
  );

  // Control outputs
  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];

  assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast};

  initial begin
    names[2] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[0] = "m_axis_tlast";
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
      if (cycle >= FIRST_CHECK) begin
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
    $display("RESET checked %0d control outputs from cycle %0d for %0d cycles after %0d cycles of reset",
             CONTROLS, FIRST_CHECK, CHECK_CYCLES, RESET_CYCLES);
    if (errors != 0) begin
      $display("RESET FAIL %0d unknown control values", errors);
      $fatal(1);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
