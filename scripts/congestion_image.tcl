# Vicenza-DOA congestion map of a placed database: global routing again with
# the flow's layer adjustment (flow/route_pre.tcl), then the routing congestion
# heat map over the layout, drawn by OpenROAD from the DEF.
# Environment: TECH_LEF, CELL_LEF (list), DEF, IMAGE, PLATFORM_DIR
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) { read_lef $lef }
read_def $::env(DEF)
set_routing_layers -signal M2-M7 -clock M2-M7
source [file dirname [info script]]/../flow/route_pre.tcl
global_route -congestion_iterations 100
save_image -width 800 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $::env(IMAGE)
