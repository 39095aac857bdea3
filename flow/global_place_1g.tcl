# Vicenza-DOA 1 GHz grade after global placement: the released grade's scan
# stitching, with the reset branch to the port gates (flow/reset_branch.tcl)
# opened for it and made dont_touch again after it
set block [ord::get_db_block]
set branch [$block findNet core_reset_port_branch]
set tree_root [$block findInst core_reset_tree_root]
if {$branch eq "NULL" || $tree_root eq "NULL"} {
  utl::error FLW 973 "reset branch: no net core_reset_port_branch or no cell core_reset_tree_root"
}
set branch_pins [llength [$branch getITerms]]
if {$branch_pins != 4} {
  utl::error FLW 974 "reset branch: core_reset_port_branch has $branch_pins pins before stitching, not 4"
}
$branch setDoNotTouch 0
source $::env(DOA_ROOT)/flow/scan_stitch.tcl

# The stitcher hangs the next flop's scan input on the synchroniser's output,
# which is the branch. That input moves to the tree net behind
# core_reset_tree_root, which carries the same value one buffer later, so that
# the branch keeps only the port gates and the tree root, and a hold buffer on
# the shift path has a net that it may change.
set tree_net [[$tree_root findITerm Y] getNet]
foreach iterm [$branch getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $tree_net
    puts "reset branch: [[$iterm getInst] getName]/SI moved to [$tree_net getName]"
  }
}
$branch setDoNotTouch 1
puts "reset branch: [llength [$branch getITerms]] pins on core_reset_port_branch, now dont_touch"
