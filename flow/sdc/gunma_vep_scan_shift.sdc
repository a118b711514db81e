# =============================================================================
# gunma_vep_scan_shift.sdc
# Scan-shift constraints of the cluster top
# =============================================================================

# =============================================================================
# core_clk
# =============================================================================

create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The row-staging SRAM has a typical view only, so its delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [get_ports {s_axis_tready scan_out[*]}]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every input and output
set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 2000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
