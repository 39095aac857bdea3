# Vicenza-DOA released pins: every signal pin where the released block has it,
# so that the SoC's floorplan stays the same for either grade and any later
# netlist. The places are read from the pin sections of the released LEF
# abstract (flow/released_pins.lef), after the pin placer of flow/pins.tcl has
# run on this netlist; a pin that the file lacks, or a pin of the file that
# the block lacks, stops the flow.

set lef_path $::env(DOA_ROOT)/flow/released_pins.lef
set channel [open $lef_path]
set pin ""
set layer ""
set places [dict create]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1]; set layer "" }
    LAYER { if {$pin ne ""} { set layer [lindex $words 1] } }
    RECT {
      if {$pin ne "" && $layer ne "" && ![dict exists $places $pin]} {
        lassign [lrange $words 1 4] x1 y1 x2 y2
        dict set places $pin [list $layer $x1 $y1 $x2 $y2]
      }
    }
    END { if {[lindex $words 1] eq $pin} { set pin "" } }
  }
}
close $channel
foreach supply {VDD VSS} { dict unset places $supply }

set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $places $name]} {
    utl::error FLW 975 "released pins: $name is not in $lef_path"
  }
  lassign [dict get $places $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
  dict unset places $name
  incr placed
}
if {[dict size $places]} {
  utl::error FLW 976 "released pins: [dict size $places] pins of $lef_path are not ports, such as [lindex [dict keys $places] 0]"
}
puts "released pins: $placed signal pins placed as in $lef_path"
