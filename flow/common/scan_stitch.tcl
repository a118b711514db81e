# =============================================================================
# scan_stitch.tcl
# Stitch scan chains by flop location after global placement
# =============================================================================

# Every input port named *scan_in* starts a chain. It ends at the output of the
# same index named *scan_out*, on the opposite edge where the name starts with
# an edge (south_scan_in[0] ends at north_scan_out[0]). The flops are split
# into one strip per chain, west to east and equal in count, and each chain
# runs through its strip from the end of its input to the end of its output.
#
# Within a strip the flops of one clock net (one clock gate) are taken
# together, in bands, and the clock nets in the order of their mean distance
# along the chain. Subtrees of different gates differ in arrival by more than
# the hold margin of a scan hop, so hops between them would each need a delay
# cell.

set block [ord::get_db_block]
set band_height [expr {[$block micronsToDbu 2.16]}]
set opposite {north south south north east west west east}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A hop longer than hop_limit starts with a buffer beside the flop, so that
# its wire does not load the flop's functional output.
set hop_limit [$block micronsToDbu 10]
set hop_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hop_count 0

proc hop_net {flop target} {
  upvar block block hop_limit hop_limit hop_buffer hop_buffer hop_count hop_count
  set net [[$flop findITerm QN] getNet]
  lassign [inst_center $flop] x y
  lassign $target target_x target_y
  if {abs($x - $target_x) + abs($y - $target_y) <= $hop_limit} {
    return $net
  }
  incr hop_count
  set buffer [odb::dbInst_create $block $hop_buffer scan_hop_$hop_count]
  set hop [odb::dbNet_create $block scan_hop_net_$hop_count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $hop
}

# Chains from the scan ports
set chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(.*)scan_in(.*)$} $name -> prefix suffix]} {
    continue
  }
  set edge [string trimright $prefix _]
  if {[dict exists $opposite $edge]} {
    set prefix "[dict get $opposite $edge]_"
  }
  set end [$block findBTerm "${prefix}scan_out$suffix"]
  if {$end eq "NULL"} {
    utl::error FLW 911 "scan_stitch: $name has no partner ${prefix}scan_out$suffix"
  }
  lappend chains [list [lindex [pin_center $bterm] 0] $name $bterm $end]
}
set chains [lsort -integer -index 0 [lsort -index 1 $chains]]
if {![llength $chains]} {
  utl::error FLW 912 "scan_stitch: no input port named *scan_in*"
}

# Flops not yet on a chain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend flops [list {*}[inst_center $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set chain_count [llength $chains]
set flop_count [llength $flops]

# Strips, bands and the walk through them
set first 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $index] start_x name start end
  set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set first [expr {$last + 1}]

  set north_bound [expr {[lindex [pin_center $end] 1] > [lindex [pin_center $start] 1]}]
  set domains {}
  foreach flop $strip {
    lassign $flop x y inst
    set band [expr {$y / $band_height}]
    if {!$north_bound} {
      set band [expr {-$band}]
      set y [expr {-$y}]
    }
    set clock [[[$inst findITerm CLK] getNet] getName]
    dict lappend domains $clock [list $band [expr {$band % 2 ? -$x : $x}] $inst $y]
  }
  set ranked {}
  dict for {clock members} $domains {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 3]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach domain [lsort -real -index 0 $ranked] {
    lappend order {*}[lsort -integer -index 0 [lsort -integer -index 1 [lindex $domain 1]]]
  }

  # Connections along the chain
  set net [$start getNet]
  set previous ""
  foreach entry $order {
    set inst [lindex $entry 2]
    if {$previous ne ""} {
      set net [hop_net $previous [inst_center $inst]]
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }
  set net [hop_net $previous [pin_center $end]]

  # The RTL drives the scan output low: find that constant, through any port
  # buffer, and hand its load to the last flop.
  set load $end
  set driver [[$end getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set driver [[$load getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 913 "scan_stitch: [$end getName] is not driven by a constant"
  }
  set constant [$driver getNet]
  $load connect $net
  if {[$constant getITermCount] + [$constant getBTermCount] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $constant
  }

  lappend lengths "$name [llength $order]"
}

utl::info FLW 914 "scan_stitch: $flop_count flops on $chain_count chains ([join $lengths {, }]), $hop_count hop buffers"
