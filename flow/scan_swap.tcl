# Vicenza-DOA scan flops, swapped in after the floorplan

# Every flop is a DFFHQN, whose scan twin SDFH has the same CLK, D and QN pins
# and adds SE and SI. The reset synchronisers take part too: none of the flops
# has an asynchronous reset. The pin counts differ, so each flop is replaced by
# a new instance of the same name. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "scan: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis added have their test enable tied low: they are
# opened by scan_en too, so that shift reaches the flops behind them. Tie cells
# left without a load go.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
  if {$net ne "NULL"} { dict set ties [$net getName] $net }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}

dict for {name net} $ties {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

utl::info FLW 911 "scan: $swapped flops swapped for scan flops, $opened clock gates opened by scan_en"
