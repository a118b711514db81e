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
# entry net, its flops and its path into the tile, so its length does not
# change.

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

# The path from the last stitched flop to the chain's tile scan input moves
# to the given net, traced back from the tile pins through buffers, since
# placement may have replaced the stitch's exit buffer. Only the part of the
# path whose nets feed nothing else moves: on P15 a repair buffer on the
# path also fed functional logic, and moving it whole gave that logic the
# new last flop (three stream_out registers and a tile input, found by the
# sign-off's equivalence check).
proc exit_load {chain last net} {
  set tile_master [[ord::get_db] findMaster vep_tile]
  foreach tile [[ord::get_db_block] getInsts] {
    if {[$tile getMaster] ne $tile_master} {
      continue
    }
    foreach iterm [$tile getITerms] {
      if {![string match south_scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set path [list $iterm]
      set load $iterm
      while {1} {
        set driver [[$load getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {$inst eq $last} {
          set move [lindex $path 0]
          foreach step $path {
            set move $step
            if {[llength [[$step getNet] getITerms]] != 2 || [llength [[$step getNet] getBTerms]] != 0} {
              break
            }
          }
          $move disconnect
          $move connect $net
          return
        }
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
          break
        }
        set load [$inst findITerm A]
        lappend path $load
      }
    }
  }
  utl::error FLW 954 "scan_order: no path from [$last getName] to a tile scan input for chain $chain"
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

  # Entry net of the first stitched flop
  set entry_net [[[lindex [lindex $flops 0] 1] findITerm SI] getNet]
  if {$entry_net eq "NULL"} {
    utl::error FLW 952 "scan_order: chain $chain has no entry net"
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

  # The last stitched flop's output now feeds the new last flop's
  exit_load $chain [lindex [lindex $flops end] 1] $net
}

detailed_placement
estimate_parasitics -placement
utl::info FLW 953 "scan_order: $leaf_count chain leaves, scan hops between leaves $hops_before before and $hops_after after"
