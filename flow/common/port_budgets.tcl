# =============================================================================
# port_budgets.tcl
# Port budgets of a two-corner ECO session moved to sign-off's references
# =============================================================================

# Sourced by an ECO script after its parasitics are read. The SDC gives each
# port budget one reference register for both corners (at_mean_arrival), and
# picks it when the SDC is read, before any parasitics. Sign-off times one
# corner a session, and there the reference is the register nearest that
# corner's own mean. On run P8's database the two-corner reference arrived
# 3.6 ps before sign-off's at SS and 15.1 ps after it at FF, so the ECO read
# the hold path from m_axis_tready at +12.4 ps where sign-off read -4.2 ps.
#
# align_port_budgets shifts every port delay that has a reference register by
# the difference between the two references' arrivals at the corner that binds
# it, the slow corner for -max and the fast corner for -min, and only where
# the shift makes the check tighter. The SDC's own reference stays in place.

proc port_budget_reference {name pins means corner} {
  set best ""
  set best_off 1e9
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
    if {$off < $best_off} {
      set best_off $off
      set best $pin
    }
  }
  if {$best eq ""} {
    utl::error FLW 990 "port_budgets: no register of $name rises at corner $corner"
  }
  return $best
}

proc pin_arrival {name pin corner} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $rising $name $corner]
}

proc align_port_budgets {clock setup_corner hold_corner scratch} {
  lassign [::clock_arrival::measure $clock] name pins means
  set current {}
  foreach key [array names ::clock_arrival::chosen "$name,*"] {
    lappend current $::clock_arrival::chosen($key)
  }
  if {[llength $current] != 1} {
    utl::error FLW 991 "port_budgets: [llength $current] SDC references for $name, one expected"
  }
  set current [lindex $current 0]

  # Offsets in ps: sign-off's reference less the SDC's, at each binding corner
  set offset(max) [expr {1e12 * ([pin_arrival $name [port_budget_reference $name $pins $means $setup_corner] $setup_corner] \
                                 - [pin_arrival $name $current $setup_corner])}]
  set offset(min) [expr {1e12 * ([pin_arrival $name [port_budget_reference $name $pins $means $hold_corner] $hold_corner] \
                                 - [pin_arrival $name $current $hold_corner])}]

  # A later reference launches an input later (tighter setup) and captures
  # an output later (tighter hold); an earlier one the reverse.
  set shift(input,max)  [expr {max(0.0, $offset(max))}]
  set shift(input,min)  [expr {min(0.0, $offset(min))}]
  set shift(output,max) [expr {max(0.0, -$offset(max))}]
  set shift(output,min) [expr {min(0.0, -$offset(min))}]

  # The port delays as the session holds them
  write_sdc $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  set moved 0
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> kind value line_clock side reference port]} {
      if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
        utl::error FLW 992 "port_budgets: line not read: $line"
      }
      continue
    }
    if {$line_clock ne $name || $shift($kind,$side) == 0.0} {
      continue
    }
    set ref_pin [get_pins $reference]
    if {[llength $ref_pin] != 1} {
      utl::error FLW 995 "port_budgets: reference $reference not found"
    }
    set_${kind}_delay [expr {$value + $shift($kind,$side)}] -clock $name -reference_pin $ref_pin \
      -$side [get_ports $port]
    incr moved
  }
  if {![regexp {set_input_delay [^\n]*-reference_pin} $text]} {
    utl::error FLW 994 "port_budgets: no input delay with a reference register in the written SDC"
  }
  utl::info FLW 993 [format "port_budgets: reference offsets %.1f ps at %s and %.1f ps at %s; %d port delays moved" \
    $offset(max) $setup_corner $offset(min) $hold_corner $moved]
}
