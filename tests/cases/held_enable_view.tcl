# =============================================================================
# held_enable_view.tcl
# Timing view written with scan enable held low
# =============================================================================

# Run as scripts/views.tcl is, but the SDC keeps its case analysis, so the
# enable pin gets no arc. model_check.py must fail on this view.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)

set sdc_lines {}
foreach line [split [read [open $::env(FUNC_SDC_FILE)]] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend sdc_lines $line
  }
}
set design $::env(DESIGN_NAME)
set filtered $::env(VIEWS_DIR)/${design}_held_$::env(VIEW_NAME).sdc
set stream [open $filtered w]
puts $stream [join $sdc_lines "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${design}_$::env(VIEW_NAME) $::env(VIEWS_DIR)/${design}_$::env(VIEW_NAME).lib
