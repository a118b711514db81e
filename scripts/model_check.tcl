# =============================================================================
# model_check.tcl
# Port timing of a routed level at one corner
# =============================================================================

# Run by model_check.py in OpenROAD with one corner loaded. Inputs come from
# the environment: CHECK_LIBERTY, CHECK_DATABASE (.odb or .v), CHECK_DESIGN,
# CHECK_SPEF, CHECK_SDC, CHECK_SLEWS (ps), CHECK_LOADS (fF) and
# CHECK_REPORTS, the session's own folder. Times are written in ps.

set reports $::env(CHECK_REPORTS)
file mkdir $reports

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# =============================================================================
# Design
# =============================================================================

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}

set database $::env(CHECK_DATABASE)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_verilog $database
  link_design $::env(CHECK_DESIGN)
}
set design [current_design]
if {$design ne $::env(CHECK_DESIGN)} {
  error "model_check: $database holds $design, not $::env(CHECK_DESIGN)"
}
puts "model_check: $design, [sta::network_leaf_instance_count] cells"

# =============================================================================
# Constraints
# =============================================================================

# The port budgets are left out, because every arc of the view is taken
# from the clock port and OpenSTA can't unset an input delay that has a
# reference pin. A driving cell and case analysis are left out as in the
# views, so that scan enable is timed on the netlist in any case.
set kept {}
set dropped 0
set stream [open $::env(CHECK_SDC)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_case_analysis)\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $stream
set filtered $reports/constraints.sdc
set stream [open $filtered w]
puts $stream [join $kept "\n"]
close $stream
puts "model_check: $dropped port delay, driver and case analysis lines left out of $::env(CHECK_SDC)"

set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# write_timing_model writes nominal delays without uncertainty, and the
# level above applies its own derate and uncertainty to them, so both are
# removed here as well.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "model_check: [llength $clocks] clocks in the SDC, one expected"
}
set clock [lindex $clocks 0]
set clock_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
puts "model_check: clock [get_name $clock] at [join $clock_ports],\
      [llength $data_inputs] data inputs, [llength $outputs] outputs"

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

# OpenSTA keeps the port load that was set when the SPEF was read, so the
# SPEF is read again after every change of load (north_slice[3] of the tile
# kept 5.26 fF after set_load 1.44 until then).
set_load [lindex $::env(CHECK_LOADS) 0] $outputs
read_spef $::env(CHECK_SPEF)

# A driver without a load gets no parasitics from extraction, so only loaded
# drivers count as unannotated.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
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
puts "model_check: unannotated=[llength $unannotated]"

# =============================================================================
# Clock tree paths
# =============================================================================

# A tile placed in the top adds its own insertion delay from its view.
report_clock_latency -include_internal_latency -digits 3 > $reports/clock_latency.rpt

# =============================================================================
# Records
# =============================================================================

set results [open $reports/arcs.tsv w]
puts $results "kind\tport\tedge\tside\tslew_ps\tload_ff\tvalue_ps\tcheck_edge\tfar_end"

# One row per port, edge and side, and an empty value where no path exists.
proc record {kind port edge side slew load ends formula} {
  upvar results results
  if {![llength $ends]} {
    puts $results [join [list $kind [get_full_name $port] $edge $side $slew $load "" "" ""] \t]
    return 0
  }
  set end [lindex $ends 0]
  set check_edge ""
  if {[$end is_check]} {
    set check_edge [[$end target_clk_edge] transition]
  }
  switch $formula {
    arrival {
      set value [$end data_arrival_time]
      set far [get_full_name [get_property $end startpoint]]
    }
    setup {
      set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
      set far [get_full_name [$end pin]]
    }
    hold {
      set value [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
      set far [get_full_name [$end pin]]
    }
  }
  puts $results [join [list $kind [get_full_name $port] $edge $side $slew $load [ps $value] $check_edge $far] \t]
  return 1
}

# =============================================================================
# Setup, hold and input to output
# =============================================================================

# Inputs launch at the clock edge at the clock port with no delay, so a
# setup or hold value is read straight off each port's worst path.
set_input_delay 0 -clock $clock $data_inputs
set checks 0
set through 0
foreach slew $::env(CHECK_SLEWS) {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
      incr checks [record setup $port $edge max $slew 0 $ends setup]
      set ends [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
      incr checks [record hold $port $edge min $slew 0 $ends hold]
    }

    # Paths that leave through an output are unconstrained now
    set ends [find_timing_paths -from $port -to $outputs -unconstrained -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      continue
    }
    foreach output $outputs {
      foreach edge {rise fall} {
        foreach side {max min} {
          set ends [find_timing_paths -from $port -${edge}_to $output -unconstrained -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends]} {
            incr through [record "through [get_full_name $output]" $port $edge $side $slew [lindex $::env(CHECK_LOADS) 0] $ends arrival]
          }
        }
      }
    }
  }
}
unset_input_delay $data_inputs
set_input_transition 0 $data_inputs
puts "model_check: checks=$checks through=$through"

# =============================================================================
# Clock to output
# =============================================================================

# Outputs take a zero output delay, so a launch from any register or macro
# of the clock ends at the port.
set_output_delay 0 -clock $clock $outputs
set found 0
foreach load $::env(CHECK_LOADS) {
  set_load $load $outputs
  read_spef $::env(CHECK_SPEF)
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        incr found [record clock_out $port $edge $side 0 $load $ends arrival]
      }
    }
  }
}
puts "model_check: clock_out=$found"

close $results
puts "model_check: done"
