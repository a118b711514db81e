# =============================================================================
# gunma_vep_func.sdc
# Functional-mode constraints of the cluster top
# =============================================================================

# =============================================================================
# core_clk
# =============================================================================

create_clock -name core_clk -period 1000 [get_ports clk]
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
# Test
# =============================================================================

# Scan shift is timed in its own mode, so the enable is held low here. A
# tile's timing model has no function, so the constant stops at its
# south_scan_en, and the tile rows above the first take their enable from
# the feed-through arc to north_scan_en. Every tile's enable is held too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins */south_scan_en]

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

# Input stream, south edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay  {*}$outside -max 400 $stream_in
set_input_delay  {*}$outside -min 0   $stream_in
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# Output stream, west edge
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 450 $stream_out
set_output_delay {*}$outside -min 0   $stream_out
set_input_delay  {*}$outside -max 450 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]

# Reset and scan
set control [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 400 $control
set_input_delay  {*}$outside -min 0   $control
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
