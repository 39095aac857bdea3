# Vicenza-DOA pins by side, sourced by floorplan.tcl once the macros are placed

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] { get_name $port }]
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

set die [[ord::get_db_block] getDieArea]
set middle_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]

# snapshot stream, west, in the gap between the two queue macros
set queue_high [lindex [macro_box u_snapq1.u_macro] 3]
set queue_low [lindex [macro_box u_snapq0.u_macro] 1]
set_io_pin_constraint -pin_names [port_names snap_*] \
  -region [format "left:%.2f-%.2f" [expr {$queue_high + 2}] [expr {$queue_low - 2}]]

# result stream, east
set_io_pin_constraint -pin_names [port_names res_*] -region right:*

# clocks and resets, north, at the middle
set_io_pin_constraint -pin_names [port_names {clk_* rst_*}] \
  -region [format "top:%.2f-%.2f" [expr {$middle_x - 4}] [expr {$middle_x + 4}]]

# register port, north, just west of the clocks
set_io_pin_constraint -pin_names [port_names reg_*] \
  -region [format "top:%.2f-%.2f" [expr {$middle_x - 40}] [expr {$middle_x - 6}]]

# scan, south, at the middle
set_io_pin_constraint -pin_names [port_names scan_*] \
  -region [format "bottom:%.2f-%.2f" [expr {$middle_x - 12}] [expr {$middle_x + 12}]]

# west and east pins on M4, north and south pins on M5
place_pins -hor_layers M4 -ver_layers M5
