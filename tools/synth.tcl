# Synthesis of doa with gatesyn: gatesyn tools/synth.tcl OUT_DIR FILE_LIST
lassign $argv out_dir file_list

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner libraries, RVT first so that the time unit is ps
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# wire estimate from the technology and the cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# Only DFFHQN flops have a scan twin (SDFH) for the swap after the floorplan, so
# every other register cell is barred. Thin cells crowd the rows' pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# SLVT leaks about ten times RVT, so it is priced up to stay on the late paths.
set_layout_estimate -figures {leak_price 0.3}

# registers
# Keep every register of the RTL by name, so that the sign-off's RTL check pairs
# them and constant or equal registers survive; store true values for eqcheck.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# sources
set files {}
foreach line [split [read [set channel [open $file_list]]] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
read_rtl -top doa -include rtl -ignore_assertions {*}$files

# constraints
# scan_en stays free here, as in layout, so that no scan logic is swept away.
set ::env(DOA_SCAN_FREE) 1
read_sdc -read_dir /opt/signoff constraints/doa_func.sdc

set_thread_count 8
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/doa_synth.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
