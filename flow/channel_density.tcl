# Lane channel density cap for global placement
#
# The channel between the bank columns is the densest logic on the die and
# overflows at global route, so global placement sees a cap on its density.

set block [ord::get_db_block]
set west_x 0
set east_x [[$block getDieArea] xMax]
set low_y [[$block getDieArea] yMax]
set high_y 0
set middle [expr {[[$block getDieArea] xMax] / 2}]

foreach inst [$block getInsts] {
  if {![string match u_mat_bank* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west_x [expr {max($west_x, [$box xMax])}]
  } else {
    set east_x [expr {min($east_x, [$box xMin])}]
  }
  set low_y [expr {min($low_y, [$box yMin])}]
  set high_y [expr {max($high_y, [$box yMax])}]
}

set blockage [odb::dbBlockage_create $block $west_x $low_y $east_x $high_y]
$blockage setMaxDensity $::env(DOA_CHANNEL_DENSITY)
utl::info FLW 930 "lane channel capped at $::env(DOA_CHANNEL_DENSITY)% for global placement"
