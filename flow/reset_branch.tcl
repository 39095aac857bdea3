# Vicenza-DOA 1 GHz grade: a short branch of the core reset to the port gates
#
# res_valid and snap_ready are gated by the core reset synchroniser's output,
# whose net also feeds the synchronous reset of every core flop. Buffered as
# one net, the port path runs from the synchroniser through the reset tree to
# the east and west pins, which the 375 ps share of a res_* path cannot carry
# at 1 GHz. Before any placement buffering, the synchroniser's last stage is
# given a net of its own, core_reset_port_branch, that loads only the two port gates
# (a gate that reads the reset through synthesis buffers leaves them on the tree) and
# one buffer, core_reset_tree_root, which drives the old net and so the tree.
# Branch and tree root are dont_touch from here on: global placement first
# removes every buffer that it may (so the tree root would go and the branch
# take the whole tree again), and its timing-driven passes and all later
# repair would buffer the branch. Only the scan stitcher, after global
# placement, may reach it, which flow/global_place_1g.tcl allows and mends.
# The ECO check of revision B holds that no cell is added to it.

set block [ord::get_db_block]
set flop [$block findInst {u_core_reset.stage2$_DFF_P_}]
if {$flop eq "NULL"} {
  utl::error FLW 970 "reset branch: no u_core_reset.stage2 flop"
}
set output [$flop findITerm QN]
set tree_net [$output getNet]

# Synthesis may buffer the reset net, so a gate reads the synchroniser's net
# either directly or through a chain of buffers from it.
proc reads_reset {net tree_net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq $tree_net} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# the gate that drives each port must read the synchroniser's net
set gate_pins {}
foreach port {res_valid snap_ready} {
  set port_net [[$block findBTerm $port] getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 971 "reset branch: $port has [llength $drivers] drivers"
  }
  set gate [lindex $drivers 0]
  set found {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reads_reset [$iterm getNet] $tree_net]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 972 "reset branch: the gate [$gate getName] of $port reads the reset on [llength $found] pins"
  }
  lappend gate_pins [lindex $found 0]
}

set branch [odb::dbNet_create $block core_reset_port_branch]
$output disconnect
$output connect $branch
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $branch
}
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master core_reset_tree_root]
[$buffer findITerm A] connect $branch
[$buffer findITerm Y] connect $tree_net
$buffer setDoNotTouch 1
$branch setDoNotTouch 1
puts "reset branch: [$flop getName] drives [llength $gate_pins] port gates and core_reset_tree_root; [llength [$tree_net getITerms]] pins stay on [$tree_net getName]"
