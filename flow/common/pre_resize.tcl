# =============================================================================
# pre_resize.tcl
# Scan enable buffer ahead of the placement repair
# =============================================================================

# buffer_ports skips an input held by case analysis, and repair_design leaves
# a net that a port drives, so the scan enable would reach its scan flops and
# clock gates with no tree and the port would meet logic directly. A buffer
# beside the port gives repair a driver to build the enable's tree from.
set block [ord::get_db_block]
set port  [get_ports -filter "direction == input" *scan_en]
set bterm [$block findBTerm [get_full_name $port]]
set box   [$bterm getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 1.08}]
insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
  -buffer_name scan_enable_buffer -net_name scan_enable

# The enable is held low by case analysis in the functional SDC, and repair
# leaves a constant net alone. This session frees it, so that repair_design
# builds the tree for slew and load; the next stage reads the SDC again.
unset_case_analysis $port
