# Vicenza-DOA setup paths of a layout database at one corner, for the trial and
# closure records: every clk_core endpoint within MARGIN ps of failing, and the
# slack of each port path. scripts/paths_by_unit.py groups the endpoints.
# Environment: DB, SDC, LIBS, RC_TCL, REPORT, MARGIN (ps); PARASITICS is
# placement or global_routing (estimates), or a SPEF file. ENDPOINTS (optional)
# names register patterns whose worst setup slack is reported as well.

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
switch -- $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    if {[catch {read_guides [file rootname $::env(DB)].guide}]} {
      # the flow writes its guides as route.guide beside the database
      read_guides [file dirname $::env(DB)]/route.guide
    }
    estimate_parasitics -global_routing
  }
  default { read_spef $::env(PARASITICS) }
}
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
puts $report "database $::env(DB)"
puts $report "parasitics $::env(PARASITICS)"
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps, total negative [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts $report ""
puts $report "endpoints within $::env(MARGIN) ps"
set margin $::env(MARGIN)
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $report "endpoint [format %.1f [get_property $path slack]] $end from $start"
}
puts $report ""
puts $report "ports"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk_core clk_reg rst_core_n rst_reg_n scan_en} || [string match scan_* $name]} continue
  set paths [find_timing_paths -path_delay max -through $port -group_path_count 1]
  if {![llength $paths]} continue
  set path [lindex $paths 0]
  puts $report "port [format %.1f [get_property $path slack]] $name from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
if {[info exists ::env(ENDPOINTS)]} {
  puts $report ""
  puts $report "named endpoints"
  foreach pattern $::env(ENDPOINTS) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      puts $report "named $pattern none"
      continue
    }
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {![llength $paths]} {
      puts $report "named $pattern unconstrained"
      continue
    }
    puts $report "named $pattern [format %.1f [get_property [lindex $paths 0] slack]] at [get_full_name [get_property [lindex $paths 0] endpoint]]"
  }
}
close $report
