# =============================================================================
# flat_late_tile.tcl
# Top netlist with one tile clocked late
# =============================================================================

# Reads TOP_ODB and writes BAD_NETLIST, in which the clock pin of tile row 1,
# column 1 hangs behind a chain of hold buffers. Flat timing must then fail
# on hold into that tile, and the link skew check on its links.

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set stages 12

set tile ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vep_tile" && [regexp {tile_row\\?\[1\\?\]\.tile_column\\?\[1\\?\]} [$inst getName]]} {
    set tile $inst
  }
}
if {$tile eq ""} {
  error "flat_late_tile: no tile at row 1, column 1"
}

# Chain from the top clock net to the tile's clock pin
set pin [$tile findITerm clk]
set net [$pin getNet]
$pin disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
  set cell [odb::dbInst_create $block $buffer late_clock_$stage]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$cell findITerm Y] connect $net
}
$pin connect $net

write_verilog $::env(BAD_NETLIST)
