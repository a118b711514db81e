# =============================================================================
# views.tcl : abstract and one timing view per run
# =============================================================================

# Run through ORFS's run target with one corner loaded: STAGE_ODB names a
# database (in RESULTS_DIR unless absolute), VIEWS_DIR the output folder,
# VIEW_NAME the view's corner name (slow, typ or fast), CLOCK_TREE_BUILT = 1
# a stage after the tree and SPEF_FILE the parasitics of a routed block.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(STAGE_ODB)
if {[file pathtype $database] ne "absolute"} {
  set database $::env(RESULTS_DIR)/$database
}
read_db $database

# The driving cell on the block's inputs would be counted into every arc of
# the view, so the SDC is read without it. Case analysis is left out too:
# OpenSTA writes no arc for a pin held constant, and the views serve every
# mode, so scan enable keeps its setup, hold and through arcs.
set sdc_lines {}
foreach line [split [read [open $::env(FUNC_SDC_FILE)]] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend sdc_lines $line
  }
}
set design $::env(DESIGN_NAME)
set filtered $::env(VIEWS_DIR)/${design}_views_$::env(VIEW_NAME).sdc
set stream [open $filtered w]
puts $stream [join $sdc_lines "\n"]
close $stream
set ::clock_tree_built [expr {[env_var_exists_and_non_empty CLOCK_TREE_BUILT] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $filtered
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A routed block is read with its extracted parasitics, an earlier stage with
# the placement estimate.
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty SPEF_FILE]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$::env(VIEW_NAME) $::env(VIEWS_DIR)/${design}_$::env(VIEW_NAME).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/${design}.lef
