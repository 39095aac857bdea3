# Vicenza-DOA 1 GHz grade: the lane channel's density cap, with a box of lower
# density at the middle of the seam of the bank columns
#
# Global route ran one vertical track over in the lane channel near the middle
# of the seam where the banks of each column meet: run r34 at x 126 to 133 um,
# y 73 to 78 um (channel cap 64%), runs r40 and r41 at x 111 to 120 um, y 80 to
# 84 um (caps 60% and 57%). A band across the whole channel at the seam
# (run r43, 45% within 8 um of it) and a box of 25 x 12 um at 40% (run r44)
# pushed the cells to their edges, where 16 and 10 gcells then ran over. So
# the 1 GHz grade caps only a small box over those gcells at DOA_SEAM_DENSITY; DOA_SEAM_BOX gives its corners in um from the
# middle of the channel and the seam (x0 y0 x1 y1). The rest of the channel
# keeps the channel's cap, in four blockages around the box that do not
# overlap it. All caps go before detailed placement
# (flow/channel_density_drop.tcl), as the channel's own does.

source $::env(DOA_ROOT)/flow/channel_density.tcl

# channel_density.tcl leaves the channel's blockage in $blockage and its
# extent in west_x, east_x, low_y and high_y
set seam_low [[[$block findInst u_mat_bank0.u_macro] getBBox] yMax]
set seam_high [[[$block findInst u_mat_bank1.u_macro] getBBox] yMin]
set seam [expr {($seam_low + $seam_high) / 2}]
set centre [expr {($west_x + $east_x) / 2}]
lassign $::env(DOA_SEAM_BOX) dx0 dy0 dx1 dy1
set bx0 [expr {$centre + [ord::microns_to_dbu $dx0]}]
set by0 [expr {$seam + [ord::microns_to_dbu $dy0]}]
set bx1 [expr {$centre + [ord::microns_to_dbu $dx1]}]
set by1 [expr {$seam + [ord::microns_to_dbu $dy1]}]
if {$bx0 <= $west_x || $bx1 >= $east_x || $by0 <= $low_y || $by1 >= $high_y || $bx0 >= $bx1 || $by0 >= $by1} {
  utl::error FLW 931 "seam box: ($dx0 $dy0 $dx1 $dy1) um around the seam does not lie inside the lane channel"
}
odb::dbBlockage_destroy $blockage
set channel $::env(DOA_CHANNEL_DENSITY)
foreach {x0 y0 x1 y1 density} [list \
    $west_x $low_y $east_x $by0 $channel \
    $west_x $by1 $east_x $high_y $channel \
    $west_x $by0 $bx0 $by1 $channel \
    $bx1 $by0 $east_x $by1 $channel \
    $bx0 $by0 $bx1 $by1 $::env(DOA_SEAM_DENSITY)] {
  set cap [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $cap setMaxDensity $density
  utl::info FLW 932 "lane channel capped at $density% in ([ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]) to ([ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]) um"
}
