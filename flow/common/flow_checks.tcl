# =============================================================================
# flow_checks.tcl
# Constraint, macro and supply checks of a placed database
# =============================================================================

# Run through ORFS's run target with CHECK_ODB, a database in RESULTS_DIR, and
# CHECK_SDC, one mode's SDC. The last line says FLOW CHECKS PASS or FAIL.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]
set failures {}

# =============================================================================
# Constraints
# =============================================================================

# A name in the SDC that matches nothing
set ::clock_tree_built 0
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-03\d\d\] .* not found\.$} $sdc_log]
if {$unmatched} {
  lappend failures "$unmatched names in [file tail $::env(CHECK_SDC)] match nothing"
}

# Unconstrained endpoints and unclocked registers
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::teeStringEnd]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> count]} {
  lappend failures "$count unconstrained endpoints"
}
if {[regexp {There (?:are|is) (\d+) unclocked register} $setup_log -> count]} {
  lappend failures "$count unclocked register pins"
}

# =============================================================================
# Macros
# =============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# =============================================================================
# Supplies
# =============================================================================

# Global placement buffers the ports after the stage's own connection, and
# the next stage connects them. The stored rules are applied first, so only
# a pin that no rule reaches counts.
global_connect
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply} {
  lappend failures "$open_supply supply pins on no net"
}

# The cells are not yet legal at global placement, so the grid is checked
# alone.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply [$net getName]: $message"
    }
  }
}

# =============================================================================
# Verdict
# =============================================================================

puts "\nflow checks of $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]: [llength $macros] macros"
foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "FLOW CHECKS FAIL" : "FLOW CHECKS PASS"}]
