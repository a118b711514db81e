# =============================================================================
# link_skew.tcl
# Register clock arrivals, tile links and their hold slack
# =============================================================================

# Sourced after flat_timing.tcl in the same session. Writes links.tsv and
# hierarchy.tsv to FLAT_REPORTS for link_skew.py.

set reports $::env(FLAT_REPORTS)

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Skew is taken between nominal arrivals, midway between early and late, so
# the 5% derate, which the link hold margin counts apart, stays out of it.
# Every register of the design takes data on the rising clock edge.
proc nominal_arrival {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock*" [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# =============================================================================
# Register clock arrivals
# =============================================================================

# The SRAMs have two clock pins, so an instance keeps a list of them.
set arrival [dict create]
set clock_pins [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set time [nominal_arrival $pin]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  dict set arrival $pin $time
  dict lappend clock_pins [get_full_name [$pin instance]] $pin
}
puts "link_skew: [dict size $arrival] register clock pins with an arrival, $unclocked without"

proc skew_between {launch capture} {
  upvar arrival arrival
  set worst ""
  foreach from $launch {
    foreach to $capture {
      set skew [expr {[dict get $arrival $to] - [dict get $arrival $from]}]
      if {$worst eq "" || abs($skew) > abs($worst)} {
        set worst $skew
      }
    }
  }
  return $worst
}

# Clock pins of the registers at the start of a fanin cone
proc launch_pins {pin} {
  upvar arrival arrival
  set found {}
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    if {[dict exists $arrival $start]} {
      lappend found $start
    }
  }
  return $found
}

# Register data pins at the ends of a fanout cone, and the clock pins of
# their registers
proc capture_pins {pin} {
  upvar clock_pins clock_pins
  set ends {}
  set found {}
  foreach end [get_fanout -from $pin -flat -endpoints_only] {
    set instance [get_full_name [$end instance]]
    if {[dict exists $clock_pins $instance]} {
      lappend ends $end
      lappend found {*}[dict get $clock_pins $instance]
    }
  }
  return [list $ends [lsort -unique $found]]
}

# =============================================================================
# Skew between registers that share a path
# =============================================================================

set worst_skew 0.0
set worst_pair {- -}
set pairs 0
foreach data [all_registers -data_pins] {
  set instance [get_full_name [$data instance]]
  if {![dict exists $clock_pins $instance]} {
    continue
  }
  set capture [dict get $clock_pins $instance]
  foreach launch [launch_pins $data] {
    incr pairs
    set skew [skew_between [list $launch] $capture]
    if {abs($skew) > abs($worst_skew)} {
      set worst_skew $skew
      set worst_pair [list [get_full_name [$launch instance]] $instance]
    }
  }
}
set stream [open $reports/hierarchy.tsv w]
puts $stream "registers\tunclocked\tpairs\tworst_skew_ps\tlaunch\tcapture"
puts $stream "[dict size $arrival]\t$unclocked\t$pairs\t[ps $worst_skew]\t[join $worst_pair \t]"
close $stream
puts "link_skew: worst skew [ps $worst_skew] ps over $pairs register pairs"

# =============================================================================
# Tile-to-tile links
# =============================================================================

# A link is a top-level net from an edge output of one tile to the partner
# input of another, and nothing else.
set links {}
foreach tile [get_cells -filter "ref_name == vep_tile" *] {
  foreach output [get_pins -of_objects $tile -filter "direction == output"] {
    if {![regexp {/(north|south|east|west)_[^/]*$} [get_full_name $output]]} {
      continue
    }
    set net [$output net]
    if {$net eq "NULL"} {
      continue
    }
    set others {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {$pin ne $output} {
        lappend others $pin
      }
    }
    $iterator finish
    if {[llength $others] != 1} {
      continue
    }
    set input [lindex $others 0]
    set receiver [$input instance]
    if {![$input is_hierarchical] || [get_property $receiver ref_name] ne "vep_tile" || $receiver eq $tile} {
      continue
    }
    lappend links [list $output $input]
  }
}

set launch_all {}
set ends_all {}
set link_registers {}
foreach link $links {
  lassign $link output input
  set launch [launch_pins $output]
  set ends {}
  set capture {}
  if {[llength $launch]} {
    lassign [capture_pins $input] ends capture
  }
  lappend link_registers [list $launch $capture $ends]
  lappend launch_all {*}$launch
  lappend ends_all {*}$ends
}
puts "link_skew: [llength $links] tile-to-tile links"

# Hold slack of every link: the worst hold paths from the launch registers of
# all links to their capture registers, sorted out by register pair.
set hold [dict create]
set launch_all [lsort -unique $launch_all]
set ends_all [lsort -unique $ends_all]
if {[llength $launch_all] && [llength $ends_all]} {
  set ends [find_timing_paths -from $launch_all -to $ends_all -path_delay min \
              -group_path_count 1000000 -endpoint_path_count 8 -unique_paths_to_endpoint]
  foreach end $ends {
    set start [get_full_name [[get_property $end startpoint] instance]]
    set key "$start [get_full_name [[$end pin] instance]]"
    set slack [$end slack]
    if {![dict exists $hold $key] || $slack < [dict get $hold $key]} {
      dict set hold $key $slack
    }
  }
}

# A capture register that many links reach can keep its worst paths for
# other links, so a link left without a path is timed on its own.
proc link_hold {launch capture} {
  upvar hold hold
  set slack ""
  foreach from $launch {
    foreach to $capture {
      set key "[get_full_name [$from instance]] [get_full_name [$to instance]]"
      if {[dict exists $hold $key] && ($slack eq "" || [dict get $hold $key] < $slack)} {
        set slack [dict get $hold $key]
      }
    }
  }
  return $slack
}

set retimed 0
foreach registers $link_registers {
  lassign $registers launch capture ends
  if {[llength $launch] && [llength $ends] && [link_hold $launch $capture] eq ""} {
    incr retimed
    foreach end [find_timing_paths -from $launch -to $ends -path_delay min -group_path_count 100 -endpoint_path_count 1] {
      set key "[get_full_name [[get_property $end startpoint] instance]] [get_full_name [[$end pin] instance]]"
      if {![dict exists $hold $key] || [$end slack] < [dict get $hold $key]} {
        dict set hold $key [$end slack]
      }
    }
  }
}
puts "link_skew: [dict size $hold] register pairs with a hold path, $retimed links timed on their own"

set stream [open $reports/links.tsv w]
puts $stream "output\tinput\tlaunch\tcapture\tskew_ps\thold_slack_ps"
foreach link $links registers $link_registers {
  lassign $link output input
  lassign $registers launch capture
  set skew ""
  set slack ""
  if {[llength $launch] && [llength $capture]} {
    set skew [ps [skew_between $launch $capture]]
    set slack [link_hold $launch $capture]
    if {$slack ne ""} {
      set slack [ps $slack]
    }
  }
  set launch_names [join [lmap pin $launch {get_full_name $pin}] ,]
  set capture_names [join [lmap pin $capture {get_full_name $pin}] ,]
  puts $stream [join [list [get_full_name $output] [get_full_name $input] $launch_names $capture_names $skew $slack] \t]
}
close $stream
