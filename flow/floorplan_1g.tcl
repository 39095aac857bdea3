# Vicenza-DOA 1 GHz grade after the floorplan: the released grade's scan flop
# swap, then the reset branch to the port gates
source $::env(DOA_ROOT)/flow/scan_swap.tcl
source $::env(DOA_ROOT)/flow/reset_branch.tcl
