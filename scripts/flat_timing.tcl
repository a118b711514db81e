# =============================================================================
# flat_timing.tcl
# Flat cluster timing at one mode and corner
# =============================================================================

# Run by flat_timing.py in OpenSTA from the project root. Inputs come from
# the environment: FLAT_LIBERTY, FLAT_TILE_NETLIST, FLAT_TOP_NETLIST,
# FLAT_TILE_SPEF, FLAT_TOP_SPEF (both empty for no parasitics), FLAT_SDC and
# FLAT_REPORTS, the session's own folder.

set reports $::env(FLAT_REPORTS)
file mkdir $reports

# =============================================================================
# Design
# =============================================================================

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gunma_vep

# A tile that did not link to its netlist would stand as an empty black box
# and drop every path through it.
set tiles [get_cells -filter "ref_name == vep_tile" *]
set linked 0
foreach tile $tiles {
  set children [$tile child_iterator]
  if {[$children has_next]} {
    incr linked
  }
  $children finish
}
if {$linked != 16} {
  error "flat_timing: $linked of [llength $tiles] vep_tile instances hold the tile netlist, 16 expected"
}
puts "flat_timing: [sta::network_leaf_instance_count] cells, 16 tiles"

# =============================================================================
# Parasitics
# =============================================================================

proc loads {pin} {
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

# A driver without a load gets no parasitics from extraction, so only loaded
# drivers count as unannotated.
set unannotated {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [loads $pin]} {
      lappend unannotated $name
    }
  }
  set stream [open $reports/parasitics.rpt w]
  puts $stream $annotation
  puts $stream "Loaded drivers without parasitics: [llength $unannotated]"
  puts $stream [join $unannotated "\n"]
  close $stream
} else {
  puts "flat_timing: no parasitics, nets are timed without wire delay"
}

# =============================================================================
# Constraints
# =============================================================================

# The SDC measures its port budgets from the mean arrival of the built tree
# only when clock_tree_built is set. The SRAM's 10% derate is part of the SDC.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Scan inputs held off by case analysis
# =============================================================================

# The kit's scan flop checks SI with two arcs conditioned on SE and a third
# with no condition, so a constant 0 on SE turns off only the first two. The
# third is disabled on every tile flop whose SE is at constant 0, because SI
# is then no functional input, and scan_shift still times it. The top's own
# scan flops keep it, as sign-off of the top times their SI in every mode.
proc in_tile {instance} {
  for {set parent [$instance parent]} {$parent ne "NULL"} {set parent [$parent parent]} {
    if {[get_property $parent ref_name] eq "vep_tile"} {
      return 1
    }
  }
  return 0
}

set held_flops {}
set top_held 0
foreach flop [all_registers -cells] {
  set enable [$flop find_pin SE]
  if {$enable eq "NULL" || [$flop find_pin SI] eq "NULL" || [sta::pin_sim_logic_value $enable] ne "0"} {
    continue
  }
  if {[in_tile $flop]} {
    lappend held_flops $flop
  } else {
    incr top_held
  }
}
if {[llength $held_flops]} {
  set_disable_timing -from CLK -to SI $held_flops
}
puts "flat_timing: SE at 0 on [llength $held_flops] tile scan flops, SI check disabled;\
      on $top_held top scan flops, SI check kept"

# =============================================================================
# Slack
# =============================================================================

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt

set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  lappend figures [format "%s_wns=%.1f %s_tns=%.1f %s_failing=%d" $check $worst $check $total $check $failing]
}
lappend figures "unannotated=[llength $unannotated]" "si_disabled=[llength $held_flops]"
puts "flat_timing: [join $figures { }]"
