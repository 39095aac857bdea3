# Vicenza-DOA 1 GHz grade after global placement: the released grade's scan
# stitching, then the reset branch to the port gates (flow/reset_branch.tcl)
# is made dont_touch before any repair buffers the nets
source $::env(DOA_ROOT)/flow/scan_stitch.tcl
set branch [[ord::get_db_block] findNet core_reset_port_branch]
if {$branch eq "NULL"} {
  utl::error FLW 973 "reset branch: no net core_reset_port_branch"
}
$branch setDoNotTouch 1
puts "reset branch: [llength [$branch getITerms]] pins on core_reset_port_branch, now dont_touch"
