# =============================================================================
# scan_stitch.tcl
# Top's scan flops into the eight chains
# =============================================================================

# Chain c runs from scan_in[c] through the tile chain that the RTL ties to
# that port (tile row 0, column c / 2), and from that tile chain's exit through
# the top's flops of strip c to scan_out[c]. The tile inputs so keep the
# drivers of the synthesized netlist, and only the scan_out ports change
# driver. The flops are split west to east into eight strips of equal count.
# Each strip is walked south along its eastern half and back north along its
# western half, so that the chain starts near the tile row.

set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain ends
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 931 "scan_stitch: no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
    utl::error FLW 932 "scan_stitch: scan_out\[$chain\] has [llength [$net getITerms]] cell pins, one tile scan output expected"
  }
  set exit [lindex $drivers 0]
  if {[[[$exit getInst] getMaster] getName] ne "vep_tile" || ![string match south_scan_out* [[$exit getMTerm] getName]]} {
    utl::error FLW 933 "scan_stitch: scan_out\[$chain\] is driven by [[$exit getInst] getName], not a tile scan output"
  }
  lappend chains [list $net $exit]
}

# Flops not yet on a chain, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend flops [list {*}[center [$inst getBBox]] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set first 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [lindex $chains $chain] port_net exit
  set last [expr {($chain + 1) * $flop_count / 8 - 1}]
  set strip [lrange $flops $first $last]
  set first [expr {$last + 1}]

  # South along the eastern half, north along the western half
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

  # The tile chain's exit moves to a net of its own, which feeds the first
  # flop
  $exit disconnect
  set net [odb::dbNet_create $block "scan_tile_exit_$chain"]
  $exit connect $net
  set flops_of_chain [concat $east $west]
  set final [lindex [lindex $flops_of_chain end] 2]
  foreach flop $flops_of_chain {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {$inst eq $final} {
      break
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }

  # The last flop's output already serves its logic, so a buffer beside it
  # drives the port.
  set output [$final findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$final getName]_scan_out"]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [$output getNet]
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [[$final getBBox] xMin] [[$final getBBox] yMin]
  $buffer setPlacementStatus PLACED
  lappend lengths "scan_out\[$chain\] [llength $strip]"
}

global_connect
utl::info FLW 934 "scan_stitch: $flop_count top flops on 8 chains ([join $lengths {, }])"
