# Vicenza-DOA scan chains, stitched by location after global placement

# Chains 0 to 6 take the clk_core flops and chain 7 the clk_reg flops, so no
# chain mixes clocks. A synchroniser's first stage goes straight ahead of its
# second stage, so that its output feeds that flop alone and no chain ends on it.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc clock_root {net} {
  # follow clock gates and buffers back to the clock port
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set name [[$iterm getMTerm] getName]
        if {$name eq "CLK" || $name eq "A"} { set next [$iterm getNet] }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk_core { lappend core_flops $inst }
    clk_reg { lappend reg_flops $inst }
    default { utl::error FLW 920 "scan: [$inst getName] is clocked from '$root'" }
  }
}

# Serpentine order: strips of 10 um from south to north, alternately west to
# east and east to west.
proc serpentine {flops} {
  set strip [ord::microns_to_dbu 10]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Each synchroniser's first stage leaves the sort and rides just ahead of its
# second stage, in whatever chain that one falls.
set seconds {}
foreach inst [concat $core_flops $reg_flops] {
  if {[regexp {^(.*)\.stage2\$} [$inst getName] -> prefix]} { dict set seconds $prefix 1 }
}
set firsts {}
foreach inst [concat $core_flops $reg_flops] {
  if {[regexp {^(.*)\.stage1\$} [$inst getName] -> prefix] && [dict exists $seconds $prefix]} {
    dict set firsts $prefix $inst
  }
}
set riding [dict values $firsts]
set core_flops [lmap inst $core_flops { expr {$inst in $riding ? [continue] : $inst} }]
set reg_flops [lmap inst $reg_flops { expr {$inst in $riding ? [continue] : $inst} }]

proc pair_synchronisers {chain firsts} {
  set ordered {}
  foreach inst $chain {
    if {[regexp {^(.*)\.stage2\$} [$inst getName] -> prefix] && [dict exists $firsts $prefix]} {
      lappend ordered [dict get $firsts $prefix]
    }
    lappend ordered $inst
  }
  return $ordered
}

# clk_core flops into seven columns of equal count, west to east
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops {
  list [lindex [centre $inst] 0] $inst
}]] { lindex $entry 1 }]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [pair_synchronisers [serpentine [lrange $by_x $first $last]] $firsts]
}
lappend chains [pair_synchronisers [serpentine $reg_flops] $firsts]

# stitching
# The chains' ports get a buffer of their own next to the pin, as every other
# port has: the flow buffered them before the chains were there.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {port input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name "scan_port_buffer_[regsub -all {[][]} [$port getName] {}]"
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
}

for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer $port [$port getNet] $source
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [output_net $inst]
  }

  # scan_out was tied low in the RTL: the tie goes, and the port's net is driven
  # from the last flop through the port buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  port_buffer $port $source $port_net

  utl::info FLW 921 "scan: chain $chain has [llength $flops] flops, ends on [[lindex $flops end] getName]"
}

# supplies of the port buffers
global_connect

# Repair sees the scan ports as idle in the functional mode and would take the
# buffers out again, but every switching port must keep one.
foreach buffer [$block getInsts] {
  if {[string match scan_port_buffer_* [$buffer getName]]} {
    $buffer setDoNotTouch 1
  }
}
