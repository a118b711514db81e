// ============================================================================
// tb_scan_top.sv
// Scan shift bench of the cluster netlist
// ============================================================================

module tb_scan_top;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #5 clk = !clk;

  gunma_vep dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (1024'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS (8)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
