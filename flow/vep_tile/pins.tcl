# =============================================================================
# pins.tcl
# Edge pins of the compute tile, paired across the tile
# =============================================================================

# Every output on one edge is paired with the input of its name on the
# opposite edge (north_own_out with south_own_in, north_slice with
# south_slice), and both pins take the same track, so neighbouring tiles meet
# on straight wires. North and south pins are on M5, east and west pins on M4.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set opposite {north south south north east west west east}

# =============================================================================
# Pairs by name
# =============================================================================

# A link is {kind output input}: kind is the name without its edge, its
# direction and its bit index (own, slice, scan).
proc link_kind {name} {
  regexp {^(?:north|south|east|west)_(.*?)(?:_in|_out)?(?:\[\d+\])?$} $name -> kind
  return $kind
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set links {north {} east {}}
set unpaired {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(north|south|east|west)_(.*)$} $name -> edge rest]} {
    lappend unpaired $name
    continue
  }
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  regsub {_out(\[\d+\])?$} $rest {_in\1} partner_rest
  set partner "[dict get $opposite $edge]_$partner_rest"
  set input [$block findBTerm $partner]
  if {$input eq "NULL" || [$input getIoType] ne "INPUT"} {
    utl::error FLW 921 "pins: output $name has no input $partner on the opposite edge"
  }
  set axis [expr {$edge in {north south} ? "north" : "east"}]
  dict lappend links $axis [list [link_kind $name] $name $partner]
}

# Every edge input must have been claimed by an output.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [regexp {^(north|south|east|west)_} $name]} {
    set claimed 0
    dict for {axis list} $links {
      if {[lsearch -index 2 -exact $list $name] >= 0} {
        set claimed 1
      }
    }
    if {!$claimed} {
      utl::error FLW 922 "pins: input $name has no output on the opposite edge"
    }
  }
}

# =============================================================================
# Bands along each edge
# =============================================================================

# North and south edges from west to east, east and west edges from south to
# north. Halo links take both ends of every edge, the slices its middle, and
# the clock and every chain follow the halo band at the south-west end.
set bands {
  north {
    {low    {own}}
    {after  {clk scan rst_n scan_en position control config}}
    {middle {slice}}
    {high   {fwd}}
  }
  east {
    {low    {own}}
    {middle {result}}
    {high   {fwd}}
  }
}

set edge_margin  1.5
set band_gap     1.0
set pin_length   0.2
set pin_width    0.024
set track_step   3

# Lanes of the M5 strap pairs, as pdn.tcl builds them, widened by the wide
# metal spacing and half a pin
proc strap_lanes {core_low span_end} {
  set width   $::env(TILE_STRAP_WIDTH)
  set spacing $::env(TILE_STRAP_SPACING)
  set pitch   $::env(TILE_STRAP_PITCH)
  set clear   0.1
  set lanes {}
  for {set start [expr {$core_low + $::env(TILE_STRAP_OFFSET) - $width / 2}]} {$start < $span_end} {set start [expr {$start + $pitch}]} {
    lappend lanes [list [expr {$start - $clear}] [expr {$start + 2 * $width + $spacing + $clear}]]
  }
  return $lanes
}

# Free pin slots: every step-th track of the pin layer, off the straps and
# clear of the corners
proc pin_slots {layer_name lanes span step margin} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set slots {}
  set index 0
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$index % $step == 0 && $position > $margin && $position < $span - $margin} {
      set blocked 0
      foreach lane $lanes {
        if {$position > [lindex $lane 0] && $position < [lindex $lane 1]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend slots $position
      }
    }
    incr index
  }
  return $slots
}

# =============================================================================
# Placement
# =============================================================================

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set layers {north M5 east M4}
set spans  [list north $die_width east $die_height]
set lanes [list north [strap_lanes [expr {double([$core xMin]) / $dbu}] $die_width] east {}]

set placed 0
foreach axis {north east} {
  set layer [dict get $layers $axis]
  set span  [dict get $spans $axis]
  set slots [pin_slots $layer [dict get $lanes $axis] $span $track_step $edge_margin]
  set taken {}
  set cursor 0

  foreach band [dict get $bands $axis] {
    lassign $band anchor kinds

    # Pins of the band in slot order
    set members {}
    foreach link [dict get $links $axis] {
      if {[lindex $link 0] in $kinds} {
        lappend members [list [lsearch $kinds [lindex $link 0]] [lindex $link 1] [bit_index [lindex $link 1]] $link]
      }
    }
    if {$axis eq "north"} {
      foreach name $unpaired {
        if {$name in $kinds} {
          lappend members [list [lsearch $kinds $name] $name 0 [list $name $name {}]]
        }
      }
    }
    set members [lsort -integer -index 0 [lsort -integer -index 2 [lsort -index 1 $members]]]
    set count [llength $members]

    # First slot of the band
    switch $anchor {
      low {
        set first 0
      }
      after {
        set first [lsearch -real -sorted -bisect $slots [expr {[lindex $slots $cursor] + $band_gap}]]
        incr first
      }
      middle {
        set first [lsearch -real -sorted -bisect $slots [expr {$span / 2}]]
        set first [expr {$first - $count / 2}]
      }
      high {
        set first [expr {[llength $slots] - $count}]
      }
    }
    set last [expr {$first + $count - 1}]
    if {$first < 0 || $last >= [llength $slots]} {
      utl::error FLW 923 "pins: band $kinds does not fit on the $axis axis"
    }
    for {set slot $first} {$slot <= $last} {incr slot} {
      if {$slot in $taken} {
        utl::error FLW 924 "pins: band $kinds overlaps another band on the $axis axis"
      }
      lappend taken $slot
    }
    set cursor $last

    # Both pins of each link on one track
    foreach member $members position [lrange $slots $first $last] {
      lassign [lindex $member 3] kind output input
      foreach name [list $output $input] {
        if {$name eq ""} {
          continue
        }
        if {[regexp {^(north|south|east|west)_} $name -> edge] == 0} {
          set edge south
        }
        switch $edge {
          north {set location [list $position [expr {$die_height - $pin_length / 2}]]; set size [list $pin_width $pin_length]}
          south {set location [list $position [expr {$pin_length / 2}]];               set size [list $pin_width $pin_length]}
          east  {set location [list [expr {$die_width - $pin_length / 2}] $position];  set size [list $pin_length $pin_width]}
          west  {set location [list [expr {$pin_length / 2}] $position];               set size [list $pin_length $pin_width]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr placed
      }
    }
  }
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  utl::error FLW 926 "pins: $placed of $signal_pins pins placed, so some port is in no band"
}

utl::info FLW 925 "pins: $placed pins placed in pairs"
