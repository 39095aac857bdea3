# supply check: every supply pin on its net, each net in one piece

set block [ord::get_db_block]
set unconnected {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 930 "grid: [llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
}

# Before placement only the fixed cells (macros, taps) are held to the grid.
set stage [expr {$unplaced ? "-floorplanning" : ""}]
check_power_grid -net VDD {*}$stage
check_power_grid -net VSS {*}$stage
