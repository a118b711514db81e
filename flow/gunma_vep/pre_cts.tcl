# =============================================================================
# pre_cts.tcl
# Tile clock pins off the register tree
# =============================================================================

# The tree builder would put the 16 tile clock pins on one macro tree with
# the clock gates and the SRAMs, and spread them over 170 ps to 600 ps. The
# tiles get a tree of their own in post_cts.tcl, built after the register
# tree so that it can be timed against it.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vep_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 930 "pre_cts: [$inst getName]/clk has no clock net"
  }
  $iterm disconnect
  incr count
}
if {$count != 16} {
  utl::error FLW 931 "pre_cts: $count tile clock pins found, 16 expected"
}
utl::info FLW 932 "pre_cts: 16 tile clock pins taken off the clock net"

# Padding in sites on each side of the tree's buffers, off unless set. Run
# P14 tried 6 sites, which left the south band's buffer cluster as dense.
if {[info exists ::env(CLOCK_BUFFER_PADDING)] && $::env(CLOCK_BUFFER_PADDING) > 0} {
  set_placement_padding -masters BUFx24_ASAP7_75t_L \
    -left $::env(CLOCK_BUFFER_PADDING) -right $::env(CLOCK_BUFFER_PADDING)
  utl::info FLW 939 "pre_cts: $::env(CLOCK_BUFFER_PADDING) sites of padding on each side of BUFx24"
}
