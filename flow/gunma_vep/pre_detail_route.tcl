# =============================================================================
# pre_detail_route.tcl
# Guides for the tile links drawn before global routing
# =============================================================================

# The tile links are drawn as fixed wires before global routing, which then
# gives them no guides, and the detailed route stage stops when the database
# holds nets without guides (no routes found). Each such net gets a guide
# over its two pins, on their layer, which its straight wire lies in.
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [llength [$net getGuides]] > 0} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  if {[llength $boxes] != 2} {
    utl::error FLW 943 "pre_detail_route: [$net getName] has a wire and [llength $boxes] pins"
  }
  set layer [[lindex [[lindex [[[lindex [$net getITerms] 0] getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set box [odb::Rect]
  $box init $x_min $y_min $x_max $y_max
  odb::dbGuide_create $net $layer $layer $box 0
  incr guided
}
utl::info FLW 944 "pre_detail_route: $guided nets with fixed wires given guides"
