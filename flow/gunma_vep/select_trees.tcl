# =============================================================================
# select_trees.tcl
# Wide select nets rebuilt as trees by position
# =============================================================================

# m_axis_tready decides the selects at the D inputs of the 528 output and
# 528 skid registers, which stand in a column of about 390 um along the west
# edge. The placement repair strung the output select's buffers in a chain
# that ran 40 um north of the port and then 130 um back south, four buffers
# deep, and the path missed setup by 5.7 ps at SS (run P10); on run P11's
# placement the chain was five deep, of BUFx2 to BUFx5, and read -272 ps at
# global route. A net whose buffers reach 256 loads or more over 150 um or
# more is rebuilt as a tree by position: a buffer beside each group of 24
# loads taken in order along the longer side, one above each 4 of those, and
# one beside the driver. Loads that the driver reaches without a buffer,
# such as the gate that forms the skid select from the same port, stay on
# it. The scan enable, whose delay cells are set in the clock tree stage, is
# left alone, and so is a tree that is already built this way. Placement
# builds every such tree; the ECO rebuilds those whose worst path is short of
# the setup target.

proc tree_of {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lassign [tree_of $output] more_buffers more_loads
        lappend buffers $inst {*}$more_buffers
        lappend loads {*}$more_loads
        continue
      }
    }
    lappend loads $iterm
  }
  return [list $buffers $loads]
}

# The database escapes brackets in names, and a pattern must escape them
proc sta_pattern {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc buffer_loads {name master location input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # The net takes the buffer's name, as on runs P12 and P15: placement
  # orders by name, and run P16 with other names placed differently. The
  # name clash is removed on the routed database (net_names.tcl).
  set output [odb::dbNet_create $block $name]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return [$inst findITerm A]
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

proc build_select_trees {setup_limit prefix} {
  set block [ord::get_db_block]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [tree_of $net] buffers loads
    if {[llength $loads] < 256} {
      continue
    }
    set own 0
    set scan 0
    foreach buffer $buffers {
      if {[string match *select_tree_* [$buffer getName]]} {
        set own 1
      }
    }
    foreach load $loads {
      if {[[$load getMTerm] getName] eq "SE"} {
        set scan 1
      }
    }
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [lrange [$load getAvgXY] 1 2] x y
      lappend xs $x
      lappend ys $y
    }
    set width  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$own || $scan || max($width, $height) < 150} {
      continue
    }
    if {$setup_limit ne ""} {
      set driver_pin [get_pins [sta_pattern "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
      set path [lindex [find_timing_paths -through $driver_pin -path_delay max -group_path_count 1] 0]
      if {$path eq "" || [get_property $path slack] >= $setup_limit} {
        continue
      }
    }
    set direct {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $loads $iterm] >= 0} {
        lappend direct $iterm
      }
    }
    lappend wide [list $driver $buffers $loads $direct [expr {$height > $width}]]
  }

  set trees 0
  set tree_buffers 0
  foreach entry $wide {
    lassign $entry driver buffers loads direct upright
    set names {}
    set cells {}
    foreach buffer $buffers {
      lappend names [$buffer getName]
      lappend cells [get_cells [sta_pattern [$buffer getName]]]
    }
    # remove_buffers with no argument strips every buffer of the design
    if {[llength $cells] != [llength $buffers]} {
      utl::error FLW 989 "select_trees: buffers of a wide net not found"
    }
    if {[llength $cells] > 0} {
      remove_buffers {*}$cells
    }
    foreach name $names {
      if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 989 "select_trees: buffer $name of a wide net was kept"
      }
    }
    set net [$driver getNet]

    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    set order {}
    foreach load $loads {
      if {[lsearch -exact $direct $load] >= 0} {
        continue
      }
      lassign [lrange [$load getAvgXY] 1 2] x y
      lappend order [list [expr {$upright ? $y : $x}] $load]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $order] {
      lappend sorted [lindex $item 1]
    }

    set leaves {}
    for {set first 0} {$first < [llength $sorted]} {incr first 24} {
      set group [lrange $sorted $first [expr {$first + 23}]]
      lappend leaves [buffer_loads ${prefix}$tree_buffers BUFx6f_ASAP7_75t_L [centre $group] $net $group]
      incr tree_buffers
    }
    set middles {}
    for {set first 0} {$first < [llength $leaves]} {incr first 4} {
      set group [lrange $leaves $first [expr {$first + 3}]]
      lappend middles [buffer_loads ${prefix}$tree_buffers BUFx12f_ASAP7_75t_L [centre $group] $net $group]
      incr tree_buffers
    }
    buffer_loads ${prefix}$tree_buffers BUFx16f_ASAP7_75t_L \
      [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] $net $middles
    incr tree_buffers
    incr trees
    utl::info FLW 988 "select_trees: [$net getName] rebuilt, [llength $names] buffers replaced for [llength $order] loads"
  }
  utl::info FLW 979 "select_trees: $trees wide select nets rebuilt with $tree_buffers buffers"
}
