# Vicenza-DOA before the clock tree

# clock wires are estimated on M5, where the trunks run
set_wire_rc -clock -layer M5

# clock root at the entry
# A strong buffer beside the clk_core pin takes the port's load, so the tree
# starts at the north edge where the clock enters instead of at the middle of
# its sinks, and the external driver sees one pin.
set clock_port [[ord::get_db_block] findBTerm clk_core]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set root_y [expr {[$pin_box yMin] / 1000.0 - $::env(DOA_CLOCK_ROOT_DEPTH)}]
set root [insert_buffer -buffer_cell $::env(DOA_CLOCK_ROOT_BUFFER) -net [get_nets -of_objects [get_ports clk_core]] \
  -location [list $root_x $root_y] -buffer_name clk_core_root -net_name clk_core_root]
set_dont_touch $root

# SRAM clock pins
# The tree builder would give the ten SRAMs a macro tree of their own, balanced
# apart from the flops that feed them. We take them off the clock net here, and
# the post-tree step hangs each one on the register tree ahead of its input flops.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "sram clock pins taken off the tree: [llength $::sram_clock_pins]"
