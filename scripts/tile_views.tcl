# =============================================================================
# tile_views.tcl : tile abstract and one timing view per run
# =============================================================================

# Run through ORFS's run target with one corner loaded: STAGE_ODB names a
# database (in RESULTS_DIR unless absolute), VIEWS_DIR the output folder and
# VIEW_NAME the view's corner name (slow, typ or fast).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(STAGE_ODB)
if {[file pathtype $database] ne "absolute"} {
  set database $::env(RESULTS_DIR)/$database
}
read_db $database

# The driving cell on the tile's inputs would be counted into every arc of
# the view, so the SDC is read without it.
set sdc_lines {}
foreach line [split [read [open $::env(FUNC_SDC_FILE)]] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    lappend sdc_lines $line
  }
}
set filtered $::env(VIEWS_DIR)/vep_tile_views_$::env(VIEW_NAME).sdc
set stream [open $filtered w]
puts $stream [join $sdc_lines "\n"]
close $stream
read_sdc $filtered

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

write_timing_model -library_name vep_tile_$::env(VIEW_NAME) $::env(VIEWS_DIR)/vep_tile_$::env(VIEW_NAME).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/vep_tile.lef
