# Vicenza-DOA 1 GHz speed grade: the layout settings that differ from the
# 850 MHz grade's. flow/config.mk includes this file last when DOA_GRADE is 1g;
# the core period itself comes from DOA_CORE_PERIOD, read by the constraints.

# SLVT is open to every step, so that repair takes it by slack. The project's
# SLVT check bounds its share at 28% of the cells of the final netlist.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The core reset's port gates get a branch of their own before any buffering
# (flow/reset_branch.tcl), after the scan flop swap.
export POST_FLOORPLAN_TCL = $(DOA_ROOT)/flow/floorplan_1g.tcl
export POST_GLOBAL_PLACE_TCL = $(DOA_ROOT)/flow/global_place_1g.tcl

# Each SRAM's clock buffer stands beside the tree net that it taps, not beside
# the SRAM (flow/sram_clock.tcl): at 1 GHz the taps that keep the SRAM lead lie
# higher in the tree, where the wire to a buffer beside the SRAM delayed whole
# subtrees and put the flops 57 ps apart, over the skew limit of 50 ps.
export DOA_SRAM_BUFFER_AT_TAP = 1

# The lane channel's density cap reaches 14 um past the ends of the bank
# columns (flow/channel_density.tcl), over the channel's south mouth, where
# global route ran out of tracks in run r23.
export DOA_CHANNEL_MOUTH = 14

# The lane channel at a 64% cap ran one vertical track over on eight gcells at
# x 126 to 133 um, y 73 to 78 um, near the seam of the bank columns (run r34),
# so the 1 GHz grade caps it at 60%. With the Newton step in the root finder it
# runs one track over on one gcell just above the seam, at x 116 um, y 82 um
# (run r40), and lower caps over the channel or over boxes at the seam moved
# the overflow to their edges without removing it (runs r41, r43 to r45, the
# boxes at commit 9a2f3cc). That track is a listed miss (signoff/pending, row
# channel_overflow_platform): global route here may leave at most
# CHANNEL_OVERFLOW_MISS tracks in the macro channels, and says so.
export DOA_CHANNEL_DENSITY = 60
CHANNEL_OVERFLOW_MISS := 1
