# Vicenza-DOA floorplan: outline, macros, channel blockages, pins and the M7 reservation

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# outline
# The core holds the netlist's cells and the macros at the target utilisation,
# 1.6 times wider than tall. It is rounded to whole sites and to pairs of rows,
# so that the M1 and M2 rails come out even. Since RTL freeze the core size is
# given by DOA_CORE_SIZE (flow/config.mk) and no longer follows the netlist;
# the utilisation it gives is reported.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {[info exists ::env(DOA_CORE_SIZE)] && $::env(DOA_CORE_SIZE) ne ""} {
  lassign $::env(DOA_CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(DOA_UTILIZATION)}]
  set core_height [expr {sqrt($core_area / $::env(DOA_ASPECT))}]
  set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
  set core_width [expr {$core_area / $core_height}]
  set core_width [expr {round($core_width / $site_width) * $site_width}]
}
set margin $::env(CORE_MARGIN)

utl::info FLW 900 [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# macros
# Every kit macro has its pins on its west edge. The snapshot queue and the west
# bank column are mirrored so that their pins face east. Positions count from
# the core's lower left corner.
proc macro_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc put_macro {name x y orientation {snap 1}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "floorplan: no macro $name"
  }
  set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  if {$snap} { set x [expr {round($x / $site_width) * $site_width}] }
  set x [expr {[microns [$core xMin]] + $x}]
  set y [expr {[microns [$core yMin]] + $y}]

  # place_macro puts the pins on their tracks, which can push a macro that is
  # flush with the top edge just past it: step it down by one M4 pitch then.
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr {$y - 0.048}]] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

lassign [macro_size fakeram_256x64] queue_width queue_height
lassign [macro_size fakeram7_64x256] bank_width bank_height
lassign [macro_size fakeram7_128x64] coef_width coef_height
lassign [macro_size fakeram_32x46] root_width root_height

# The lane channel between the bank columns carries 2,048 bank pins and the
# lanes, angle unit and issue logic. The ingress region between the queue and
# the west column is kept at 20 um or more, so that it takes cells, and the root
# macros keep 14 um of rows on each side.
set channel 60.0
set least_gap 14.0
set spare [expr {$core_width - $queue_width - 20.0 - 2 * $bank_width - $channel - $coef_width \
  - 2 * $least_gap - $root_width}]
if {$spare < 0} {
  utl::error FLW 902 "floorplan: core is [format %.1f [expr {-$spare}]] um too narrow for the macro columns"
}
set ingress_width [expr {20.0 + $spare / 2}]

set west_x [expr {$queue_width + $ingress_width}]
set east_x [expr {$west_x + $bank_width + $channel}]
set column_y [expr {round(($core_height - 2 * $bank_height) / 2 / $row_height) * $row_height}]

put_macro u_snapq0.u_macro 0 [expr {$core_height - $queue_height}] MY
put_macro u_snapq1.u_macro 0 0 MY

# The bank's first pin lies 48 nm above its lower edge, under M4 spacing from
# the obstruction of a bank abutting below, so the upper banks sit ten M4
# tracks higher.
set bank_gap 0.48
put_macro u_mat_bank1.u_macro $west_x [expr {$column_y + $bank_height + $bank_gap}] MY
put_macro u_mat_bank0.u_macro $west_x $column_y MY
put_macro u_mat_bank3.u_macro $east_x [expr {$column_y + $bank_height + $bank_gap}] R0
put_macro u_mat_bank2.u_macro $east_x $column_y R0

# The coefficient pages abut the east bank column's back and face the root finder.
set coef_x [expr {[microns [[[$block findInst u_mat_bank3.u_macro] getBBox] xMax]] - [microns [[$block getCoreArea] xMin]]}]
put_macro u_coef0.u_macro $coef_x [expr {$column_y + 2 * $bank_height - $coef_height}] MY 0
put_macro u_coef1.u_macro $coef_x $column_y MY 0

set root_x [expr {$coef_x + $coef_width + $least_gap + $spare / 4}]
set middle_y [expr {$core_height / 2}]
set root_gap_y [expr {round($least_gap / 2 / $row_height) * $row_height}]
put_macro u_root0.u_macro $root_x [expr {$middle_y + $root_gap_y}] R0
put_macro u_root1.u_macro $root_x [expr {$middle_y - $root_gap_y - $root_height}] R0

# channel blockages
# A gap narrower than 20 um between two facing macros is a routing channel: a
# soft blockage keeps the placer's cells out, and repair may still buffer there.
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]

proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second} continue
    set b [$second getBBox]
    set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set x_gap [expr {[$b xMin] - [$a xMax]}]
    set y_gap [expr {[$b yMin] - [$a yMax]}]
    if {$y_overlap > 0 && $x_gap > 0 && $x_gap < [dbu 20]} {
      soft_blockage [microns [$a xMax]] [microns [expr {max([$a yMin], [$b yMin])}]] \
        [microns [$b xMin]] [microns [expr {min([$a yMax], [$b yMax])}]]
    }
    if {$x_overlap > 0 && $y_gap > 0 && $y_gap < [dbu 20]} {
      soft_blockage [microns [expr {max([$a xMin], [$b xMin])}]] [microns [$a yMax]] \
        [microns [expr {min([$a xMax], [$b xMax])}]] [microns [$b yMin]]
    }
  }
}

# pins
# The placer's places follow the netlist, so they are replaced by the released
# ones.
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pins_released.tcl]

# M7 reservation
# A third of the M7 tracks stays free for the SoC's radar-cube bus: in every
# group of 30 tracks, 10 side by side are blocked over the whole die height.
# Each blockage covers only the wires of its tracks, so the next free track
# keeps its spacing.
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set grid [$block findTrackGrid $m7]
set track_x [lsort -integer [$grid getGridX]]
set group 30
set reserved 10
set half_width [expr {[$m7 getWidth] / 2}]
for {set first 0} {$first + $reserved <= [llength $track_x]} {incr first $group} {
  set x1 [expr {[lindex $track_x $first] - $half_width}]
  set x2 [expr {[lindex $track_x [expr {$first + $reserved - 1}]] + $half_width}]
  odb::dbObstruction_create $block $m7 $x1 [$die yMin] $x2 [$die yMax]
}
