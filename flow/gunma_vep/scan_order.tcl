# =============================================================================
# scan_order.tcl
# Top scan chains regrouped by clock leaf
# =============================================================================

# The chains are stitched by position before the clock tree exists. In run
# P10 most of the top's 7,623 hold cells sat on scan hops between flops of
# one bank that the tree builder had put on different leaves. Each chain is
# therefore regrouped after the tree, so that the flops of one leaf follow
# each other: the leaves in the mean order of their flops in the stitched
# chain, the flops of a leaf in their stitched order. A chain keeps its
# entry net, its flops and its exit buffer, so its length does not change.

set block [ord::get_db_block]
set chains [dict create]
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain eq "NULL"} {
    continue
  }
  set order [odb::dbIntProperty_find $inst scan_order]
  set leaf [[$inst findITerm CLK] getNet]
  if {$order eq "NULL" || $leaf eq "NULL"} {
    utl::error FLW 950 "scan_order: [$inst getName] has no stitched place or no clock"
  }
  dict lappend chains [$chain getValue] [list [$order getValue] $inst [$leaf getName]]
}
if {[dict size $chains] != 8} {
  utl::error FLW 951 "scan_order: [dict size $chains] stitched chains found, 8 expected"
}

proc leaf_hops {flops} {
  set hops 0
  set previous ""
  foreach flop $flops {
    set leaf [lindex $flop 2]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}

set hops_before 0
set hops_after 0
set leaf_count 0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lsort -integer -index 0 [dict get $chains $chain]]
  incr hops_before [leaf_hops $flops]

  # Leaves by the mean stitched place of their flops
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 2] $flop
  }
  set leaves {}
  dict for {leaf members} $groups {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend leaves [list [expr {double($total) / [llength $members]}] $leaf]
  }
  set regrouped {}
  foreach leaf [lsort -real -index 0 $leaves] {
    lappend regrouped {*}[dict get $groups [lindex $leaf 1]]
  }
  incr hops_after [leaf_hops $regrouped]
  incr leaf_count [dict size $groups]

  # Entry net of the first stitched flop, exit buffer into the tile chain
  set entry_net [[[lindex [lindex $flops 0] 1] findITerm SI] getNet]
  set exit_buffer [$block findInst scan_tile_entry_$chain]
  if {$entry_net eq "NULL" || $exit_buffer eq "NULL"} {
    utl::error FLW 952 "scan_order: chain $chain has no entry net or no exit buffer"
  }

  foreach flop $regrouped {
    [[lindex $flop 1] findITerm SI] disconnect
  }
  set net $entry_net
  foreach flop $regrouped {
    set inst [lindex $flop 1]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set exit_input [$exit_buffer findITerm A]
  $exit_input disconnect
  $exit_input connect $net
  set last [[lindex [lindex $regrouped end] 1] getBBox]
  $exit_buffer setLocation [$last xMin] [$last yMin]
  $exit_buffer setPlacementStatus PLACED
}

detailed_placement
estimate_parasitics -placement
utl::info FLW 953 "scan_order: $leaf_count chain leaves, scan hops between leaves $hops_before before and $hops_after after"
