# Lane channel density caps for global placement
#
# The channel between the bank columns is the densest logic on the die and
# overflows at global route, so global placement sees a cap on its density.
# Where two banks of a column meet, both pin walls reach the same rows, and the
# channel still ran one vertical track short there, so those corners are kept
# nearly empty.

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

# The 1 GHz grade extends the cap past the ends of the bank columns by
# DOA_CHANNEL_MOUTH um: there its lane channel's cells, held back by the cap,
# gathered at the south mouth (runs r22 and r23: the tightest gcells of the
# die at x 119 to 131 um, y 20 to 35 um, two of them over capacity in r23).
set column_low_y $low_y
set column_high_y $high_y
if {[info exists ::env(DOA_CHANNEL_MOUTH)]} {
  set mouth [ord::microns_to_dbu $::env(DOA_CHANNEL_MOUTH)]
  set low_y [expr {max([[$block getCoreArea] yMin], $low_y - $mouth)}]
  set high_y [expr {min([[$block getCoreArea] yMax], $high_y + $mouth)}]
}
set blockage [odb::dbBlockage_create $block $west_x $low_y $east_x $high_y]
$blockage setMaxDensity $::env(DOA_CHANNEL_DENSITY)
utl::info FLW 930 "lane channel capped at $::env(DOA_CHANNEL_DENSITY)% for global placement"

foreach {lower upper side} {u_mat_bank0 u_mat_bank1 east u_mat_bank2 u_mat_bank3 west} {
  set lower_box [[$block findInst $lower.u_macro] getBBox]
  set upper_box [[$block findInst $upper.u_macro] getBBox]
  set reach [ord::microns_to_dbu 6.0]
  set margin [ord::microns_to_dbu 3.0]
  if {$side eq "east"} {
    set x0 [$lower_box xMax]
    set x1 [expr {$x0 + $reach}]
  } else {
    set x1 [$lower_box xMin]
    set x0 [expr {$x1 - $reach}]
  }
  set corner [odb::dbBlockage_create $block $x0 [expr {[$lower_box yMax] - $margin}] \
    $x1 [expr {[$upper_box yMin] + $margin}]]
  $corner setMaxDensity 10
}

# West pin wall
# The west column's pins face the channel, and in the rebuilds after the root
# finder change the router ran one track short at gcells within 16 um of them.
set wall [odb::dbBlockage_create $block $west_x $column_low_y \
  [expr {$west_x + [ord::microns_to_dbu $::env(DOA_WALL_WIDTH)]}] $column_high_y]
$wall setMaxDensity $::env(DOA_WALL_DENSITY)
utl::info FLW 931 "west pin wall capped at $::env(DOA_WALL_DENSITY)% over $::env(DOA_WALL_WIDTH) um"
