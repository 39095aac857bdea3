# Vicenza-DOA 1 GHz speed grade: the layout settings that differ from the
# 850 MHz grade's. flow/config.mk includes this file last when DOA_GRADE is 1g;
# the core period itself comes from DOA_CORE_PERIOD, read by the constraints.

# SLVT is open to every step, so that repair takes it by slack. The project's
# SLVT check bounds its share at 28% of the cells of the final netlist.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The core reset's port gates get a branch of their own before any buffering
# (flow/reset_branch.tcl), after the scan flop swap.
export POST_FLOORPLAN_TCL = $(DOA_ROOT)/flow/floorplan_1g.tcl
