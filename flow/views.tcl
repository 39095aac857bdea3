# Vicenza-DOA hand-off views: one corner's timing model, or the LEF abstract
# Each corner is written in a session of its own, because with both loaded the
# fast model takes the slow clock-to-output.

if {[info exists ::env(CORNER)]} {
  foreach lib $::env(LIBS) { read_liberty $lib }
  read_db $::env(DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]

  # the model states the clock tree's own delay, not a source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name doa_$::env(CORNER) $::env(OUT)/doa_$::env(CORNER).lib
  exit
}

read_db $::env(DB)
set block [ord::get_db_block]

# The reserved M7 tracks are the routing blockages of that layer. They are noted
# for the abstract and taken out of the block, so that the abstract does not
# close them.
set stripes [open $::env(OUT)/m7_reserve.txt w]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  puts $stripes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  odb::dbObstruction_destroy $obstruction
}
close $stripes

write_abstract_lef -bloat_occupied_layers $::env(OUT)/doa_full.lef
