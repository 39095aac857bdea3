# Vicenza-DOA global route at the platform's layer adjustment (make grt-platform)
source [file dirname [info script]]/route_pre.tcl
log_cmd set_global_routing_layer_adjustment M2-M7 0.25

# This route is a measurement, so it may end with overflow.
append ::env(GLOBAL_ROUTE_ARGS) " -allow_congestion"
