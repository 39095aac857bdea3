# Vicenza-DOA after the clock tree

source $::env(DOA_ROOT)/flow/sram_clock.tcl

# port budgets against the built tree
# The constraints count port budgets from the mean clock arrival at the
# registers, which exists only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(DOA_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
