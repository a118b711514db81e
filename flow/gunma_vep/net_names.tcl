# =============================================================================
# net_names.tcl
# Nets named as a cell get names of their own before the ECO
# =============================================================================

# Run through ORFS's run target on the routed, filled database, first in the
# ECO chain (top.mk). The renamed database is written before the parasitics
# are extracted again under the new names into 6_final.spef, which the ECO
# stages read: extraction reorders the wires of the database it runs on, and
# detailed routing on such a database found over a million violations in its
# first pass (run P15, first try of this stage), so the extracted database
# is not kept.

# The flow's own buffers (pre_resize.tcl, select_trees.tcl) name their output
# nets as the buffers. The database takes this, but a Verilog netlist with a
# wire and a cell of the same name is refused by Yosys, so the sign-off's
# netlist checks and parasitics could not read run P15. The names stay in the
# placement and tree stages, because placement orders by name: run P16, the
# same flow with other net names, placed differently and overflowed at global
# route. They are changed here, on the routed database, where a name no longer
# moves a cell or a wire.
#
# Returns the number of nets renamed. Each gets the suffix _net (or _net_N if
# that name is taken).
proc rename_cell_named_nets {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $names $name]} {
      continue
    }
    set new ${name}_net
    set n 0
    while {[$block findNet $new] ne "NULL" || [dict exists $names $new]} {
      incr n
      set new ${name}_net_$n
    }
    if {![$net rename $new]} {
      utl::error FLW 1014 "net_names: net $name could not be renamed to $new"
    }
    incr renamed
  }
  foreach net [$block getNets] {
    if {[dict exists $names [$net getName]]} {
      utl::error FLW 1015 "net_names: net [$net getName] is still named as a cell"
    }
  }
  utl::info FLW 1016 "net_names: $renamed nets named as a cell renamed"
  return $renamed
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
if {[rename_cell_named_nets] > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
}
