# Vicenza-DOA timing ECO on the routed database, one mode a session
# Environment: DOA_ECO_FROM (database in the results folder), DOA_ECO_SDC

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(DOA_ECO_FROM)
set ::clock_tree_built 1
read_sdc $::env(DOA_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set hold_margin $::env(DOA_ECO_HOLD_MARGIN)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]

proc unchanged {inst} {
  upvar #0 before before
  set name [$inst getName]
  expr {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}
}

# input ports that reach logic without a buffer of their own
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set bare_ports {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1} {
    set cell [get_lib_cells -of_objects [get_cells [[[lindex $loads 0] getInst] getName]]]
    if {[get_property $cell is_buffer]} continue
  }
  lappend bare_ports [$port getName]
}

# shorts left by detailed routing
# The router can give up on a last short (run r38: one on M6 at the lane
# channel's south mouth), and extraction refuses a layout that has one. The
# nets of each short in the previous stage's report lose their wires and are
# routed again.
set drc_report $::env(REPORTS_DIR)/$::env(DOA_ECO_DRC)
set shorted {}
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set shorted $name 1 }
  }
  close $channel
}
if {[dict size $shorted]} {
  global_route -start_incremental
  foreach name [dict keys $shorted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  puts "routed again: [dict size $shorted] nets of the violations in $drc_report"
}

# Each round times the extracted wires, mends what misses, and routes the
# changed nets again. The repair commands price wires by estimate, which read
# about 16 ps more hold slack than extraction at the worst end, so hold misses
# are mended here by a buffer in front of each failing pin.
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set misses [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  puts [format "eco round %d: setup WNS %.1f ps, %d ends under %s ps of hold slack, %d inputs without a buffer" \
    $round $setup [llength $misses] $hold_margin [llength $bare_ports]]
  if {($setup >= 0 && ![llength $misses] && ![llength $bare_ports]) || $round > $::env(DOA_ECO_ROUNDS)} break

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  foreach name $bare_ports {
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name eco_input -net_name eco_input
  }
  set bare_ports {}
  if {$setup < 0} {
    repair_timing_helper -setup
  }
  foreach path $misses {
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_property $path endpoint] \
      -buffer_name eco_hold -net_name eco_hold
  }

  # unchanged cells are locked, so that only new and resized cells move
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # nets of new, resized or moved cells lose their wires
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$route_args
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
