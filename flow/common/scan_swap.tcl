# =============================================================================
# scan_swap.tcl
# Swap every plain flop for a muxed-D scan flop
# =============================================================================

# The stock scan_replace fails on ASAP7, so each DFFHQN flop is rebuilt as
# SDFHx1 of its own flavour, with the same name and nets. SDFHx1 has only QN,
# like the flop it replaces, so the function is unchanged and chains invert.
# Scan inputs stay open until scan_stitch.tcl orders the chains.

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable port
set enable_net ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match *scan_en [$bterm getName]]} {
    set enable_net [$bterm getNet]
  }
}
if {$enable_net eq ""} {
  utl::error FLW 901 "scan_swap: no input port named *scan_en"
}

# Flops to swap
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 902 "scan_swap: $swapped flops swapped to SDFHx1 on [$enable_net getName]"
