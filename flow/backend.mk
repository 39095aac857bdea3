# Vicenza-DOA back-end settings: clock tree, routing, finishing and views

# clock tree
# The SRAM clock pins come off the net before the tree and are hung on it
# afterwards, ahead of their input flops (flow/sram_clock.tcl).
export PRE_CTS_TCL = $(DOA_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(DOA_ROOT)/flow/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export DOA_CLOCK_SKEW = 30
export DOA_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export DOA_CLOCK_ROOT_DEPTH = 3
export DOA_SRAM_LEAD = 40
export DOA_SRAM_LEAD_MARGIN = 10
export DOA_SRAM_TAP_REACH = 150
export DOA_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L

# the tree builder's own options
include $(DOA_ROOT)/tools/backend.mk

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(DOA_ROOT)/flow/route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# finishing
export PRE_FINAL_REPORT_TCL = $(DOA_ROOT)/flow/final_pre.tcl

# timing ECO on the routed database
export DOA_ECO_HOLD_MARGIN = 10
export DOA_ECO_ROUNDS = 5
