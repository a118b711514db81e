# =============================================================================
# balance_registers.tcl
# Register leaves of the clock tree delayed to one arrival
# =============================================================================

# Sourced after the clock tree, with the SDC read and its helper loaded.

# The tree builder leaves the gated branches late: in run P3 the top's
# registers arrived from 849 to 1042 ps at SS, the m_axis output registers
# the latest, and in run T6 the tile's halo registers arrived 54 ps before
# its mean. Every leaf net whose registers arrive more than 10 ps before the
# target gets a delay cell ahead of its driver, round by round. The target
# is the latest leaf's mean less REGISTER_BALANCE_WINDOW, fixed in the first
# round, so the latest registers stay that close to the rest. Each cell is
# the largest whose delay at SS, driving a leaf buffer, stays under the gap,
# because an overshoot cannot be taken back.
proc register_leaves {} {
  set leaves {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      dict lappend leaves [$driver instance] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $leaves
}

set balance_cells {
  HB4xp67_ASAP7_75t_L 105
  HB3xp67_ASAP7_75t_L 90
  HB2xp67_ASAP7_75t_L 75
  HB1xp67_ASAP7_75t_L 60
  BUFx2_ASAP7_75t_L   0
}
for {set round 0} {$round < 8} {incr round} {
  set means {}
  dict for {driver arrivals} [register_leaves] {
    dict set means $driver [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  if {$round == 0} {
    set target [expr {$latest - $::env(REGISTER_BALANCE_WINDOW)}]
  }
  set delayed 0
  dict for {driver mean} $means {
    set gap [expr {$target - $mean}]
    if {$gap <= 10} {
      continue
    }
    foreach {cell delay} $balance_cells {
      if {$delay <= $gap} {
        break
      }
    }
    set input [get_pins -of_objects $driver -filter "name == CLK"]
    if {$input eq ""} {
      set input [get_pins -of_objects $driver -filter "name == A"]
    }
    insert_buffer -net [get_nets -of_objects $input] -load_pins $input -buffer_cell $cell \
      -buffer_name register_clock_balance_${round}_$delayed -net_name register_clock_balance_net_${round}_$delayed
    incr delayed
  }
  utl::info FLW 938 [format "post_cts: balance round %d, %d leaves from %.1f to %.1f ps, %d delayed toward %.1f ps" \
    $round [dict size $means] $earliest $latest $delayed $target]
  if {$delayed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set ::registers_balanced 1
