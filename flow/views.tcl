# Vicenza-DOA hand-off views of one routed layout: parasitics, one timing model, or the LEF abstract

if {$::env(VIEW) eq "parasitics"} {
  foreach lib $::env(LIBS) { read_liberty $lib }

  # This step runs in OpenROAD, from the routed DEF, because the layout tool's
  # extraction puts more capacitance to ground than the rules file gives where
  # a wire has neighbours and a layer above (integration notes, "Extraction").
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)

  # via resistance
  # setRC.tcl gives the cuts in the Liberty's kilohms. Without a Liberty read
  # first, the session takes them as ohms and the vias lose their resistance.
  source $::env(RC_TCL)
  foreach cut {V1 V2 V3 V4 V5 V6} {
    set ohms [[[ord::get_db_tech] findLayer $cut] getResistance]
    if {$ohms < 1.0} { error "$cut has $ohms ohms per cut, the vias would extract without resistance" }
  }

  # ASAP7's extraction rules hold a single process corner, so this one
  # extraction is every corner's SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)

  # OpenROAD writes the time of the run into the header. The hand-off SPEF
  # carries none, so that its checksum follows the layout.
  exec sed -i {1,10s/^\*DATE ".*"$/*DATE ""/} $::env(SPEF)
  if {[lsearch -exact [split [exec head -n 10 $::env(SPEF)] "\n"] {*DATE ""}] < 0} {
    error "no date line cleared in the header of $::env(SPEF)"
  }
  exit
}

# Each model is written in a session of its own, because with two corners
# loaded the fast model takes the slow clock-to-output.
if {$::env(VIEW) eq "model"} {
  foreach lib $::env(LIBS) { read_liberty $lib }
  read_db $::env(DB)
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]

  # the model states the clock tree's own delay, not a source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(LIBRARY) $::env(MODEL)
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
