# =============================================================================
# vep_tile_scan_shift.sdc
# Scan shift mode constraints of the compute tile
# =============================================================================

# Times in ps and loads in fF, as in the kit's Liberty.

# =============================================================================
# core_clk
# =============================================================================

create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# Scan enable is free and the chains shift at 100 MHz. Each side of a link
# gets 2 ns outside the tile, and inputs keep the functional hold margin of
# 85 ps, because the skew between tile subtrees is the same in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set input_max   2000
set input_min   -85
set output_max  2000
set output_min  0

# Halo links
set halo_inputs  [get_ports {*_own_in* *_fwd_in*}]
set halo_outputs [get_ports {*_own_out* *_fwd_out*}]
set_input_delay  {*}$outside -max $input_max  $halo_inputs
set_input_delay  {*}$outside -min $input_min  $halo_inputs
set_output_delay {*}$outside -max $output_max $halo_outputs
set_output_delay {*}$outside -min $output_min $halo_outputs

# Input and result slices
set slice_inputs  [get_ports {south_slice* east_result*}]
set slice_outputs [get_ports {north_slice* west_result*}]
set_input_delay  {*}$outside -max $input_max  $slice_inputs
set_input_delay  {*}$outside -min $input_min  $slice_inputs
set_output_delay {*}$outside -max $output_max $slice_outputs
set_output_delay {*}$outside -min $output_min $slice_outputs

# Control, configuration, position, reset and scan chains
set chain_inputs  [get_ports {south_control* south_config* south_position* south_rst_n south_scan_en south_scan_in* north_scan_in*}]
set chain_outputs [get_ports {north_control* north_config* north_position* north_rst_n north_scan_en north_scan_out* south_scan_out*}]
set_input_delay  {*}$outside -max $input_max  $chain_inputs
set_input_delay  {*}$outside -min $input_min  $chain_inputs
set_output_delay {*}$outside -max $output_max $chain_outputs
set_output_delay {*}$outside -min $output_min $chain_outputs
