# Vicenza-DOA clock tree report at one corner: skew, insertion delay, SRAM lead
# Environment: DB, SDC, LIBS, CORNER, RC_TCL, REPORT; SPEF for a routed layout;
# SKEW_LIMIT (ps) is checked for each clock at either corner, INSERTION_LIMIT
# (ps, latest flop) at the slow corner and SRAM_LEAD (ps) at the fast one.

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_TCL)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc rise_arrival {pin {clock clk_core}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER)"

# skew and insertion delay
# Flops only: clock gates and SRAMs sit ahead of the leaves on purpose.
set misses {}
foreach clock {clk_core clk_reg} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $macros} continue
    if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} continue
    set arrival [rise_arrival $pin $clock]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%s: %d flops, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  if {[llength $arrivals] == 0} {
    lappend misses "$clock reaches no flop"
    continue
  }
  set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  if {$skew > $::env(SKEW_LIMIT)} {
    lappend misses [format "%s skew %.1f ps over %s ps" $clock $skew $::env(SKEW_LIMIT)]
  }
  if {$::env(CORNER) eq "slow" && [lindex $arrivals end] > $::env(INSERTION_LIMIT)} {
    lappend misses [format "%s insertion delay %.1f ps over %s ps" $clock [lindex $arrivals end] $::env(INSERTION_LIMIT)]
  }
}
with_output_to_variable text {report_clock_skew -clock clk_core -digits 1}
puts $report $text

# SRAM lead over the flops that drive each macro's inputs
set short 0
puts $report [format "%-22s %10s %12s %8s" sram clock_ps input_flop_ps lead_ps]
foreach name $macros {
  set macro [get_cells $name]
  set clock_pin [get_pins -of_objects $macro -filter "direction == input && is_clock"]
  set inputs [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} continue
    set arrival [rise_arrival $start]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
  }
  set arrival [rise_arrival $clock_pin]
  set lead [expr {$earliest - $arrival}]
  puts $report [format "%-22s %10.1f %12.1f %8.1f" [get_full_name $macro] $arrival $earliest $lead]
  if {$::env(CORNER) eq "fast" && $lead < $::env(SRAM_LEAD)} { incr short }
}
if {$short} {
  lappend misses "$short SRAM clock leads under $::env(SRAM_LEAD) ps"
}
foreach miss $misses { puts $report "FAIL: $miss" }
close $report

if {[llength $misses]} {
  puts "ERROR: [join $misses {; }] at the $::env(CORNER) corner, see $::env(REPORT)"
  exit 1
}
puts "clock report: pass at the $::env(CORNER) corner, see $::env(REPORT)"
