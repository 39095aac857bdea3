# Vicenza-DOA revision B, a functional ECO on revision A's routed database
# Environment: DOA_REVB_FROM, DOA_REVB_SDC, DOA_REVB_MODE, DOA_REVB_TO, and
# DOA_REVB_PATCH in the session that changes the netlist, DOA_REVB_FINISH in
# the last one. DOA_REVB_TRIAL runs the ECO on a database that is not routed
# yet (after the clock tree): timing on placement estimates, and no routing.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DOA_REVB_FROM)
set ::clock_tree_built 1
read_sdc $::env(DOA_REVB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set db [ord::get_db]
set route_args [list -output_drc $::env(REPORTS_DIR)/revb_drc.rpt -droute_end_iter 64 -verbose 1]

# Names from a Verilog netlist carry plain brackets; the database escapes
# those that are part of a name rather than a bus index.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  utl::error FLW 940 "revb: no instance $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  utl::error FLW 941 "revb: no net $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Timing on extracted wires, through a SPEF that each corner reads; in a
# trial, on placement estimates
set ::revb_trial [info exists ::env(DOA_REVB_TRIAL)]
proc report_slacks {label} {
  if {$::revb_trial} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    foreach corner {slow fast} {
      puts [format "revb %s: %s corner, setup WNS %.1f ps, hold WNS %.1f ps (placement estimate)" $label $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_tns -max
    report_tns -min
    return
  }
  set spef $::env(RESULTS_DIR)/revb_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  foreach corner {slow fast} {
    puts [format "revb %s: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_tns -max
  report_tns -min
}

# cells that drive a clock net
proc clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set cells [[$iterm getInst] getName] 1 }
    }
  }
  return $cells
}

# place, master and orientation of every cell but fill, before any change
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list {*}[$inst getLocation] [$master getName] [$inst getOrient]]
  }
  return $state
}
set start [snapshot]
set rerouted [dict create]

set mode $::env(DOA_REVB_MODE)
report_slacks "$mode mode, start"
remove_fillers
set touched [dict create]

proc touch {net} {
  upvar #0 touched touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
}

proc touch_inst {inst} {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# Netlist change
# The cones come from scripts/eco_cones.py: new cells and registers with
# their pins, and the routed pins that move to a new cone.
set new_insts {}
set new_registers [dict create]
if {[info exists ::env(DOA_REVB_PATCH)]} {
  if {!$::revb_trial} { global_route -start_incremental }
  set freed {}

  proc patch_net {reference} {
    lassign $reference kind name
    if {$kind eq "old"} { return [find_net $name] }
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
  }

  set channel [open $::env(DOA_REVB_PATCH)]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    switch -- [lindex $line 0] {
      cell {
        lassign $line - name master_name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 942 "revb: no cell $master_name" }
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin reference} $pins { [$inst findITerm $pin] connect [patch_net $reference] }
        lappend new_insts $inst
      }
      register {
        lassign $line - name master_name pins leaves
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
          utl::error FLW 943 "revb: register $name is a $master_name, which has no scan twin"
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [db_name $name]]
        foreach {pin reference} $pins { [$inst findITerm $pin] connect [patch_net $reference] }
        lappend new_insts $inst
        dict set new_registers $inst $leaves
      }
      rewire {
        lassign $line - name pin reference
        set iterm [[find_inst $name] findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [patch_net $reference]
        if {$old ne "NULL"} { lappend freed [$old getName] }
        touch $old
      }
      default { utl::error FLW 944 "revb: cannot read '$line' in $::env(DOA_REVB_PATCH)" }
    }
  }
  close $channel
  utl::info FLW 945 "revb: [llength $new_insts] cells added from the patch, [dict size $new_registers] of them registers"

  # Dead logic: gates whose outputs lost every load go, and then their drivers
  # in turn. Clock cells, macros and cells kept on purpose stay. Nets are
  # listed by name, since one can be listed twice and be gone the second time.
  set keep [clock_cells]
  set removed 0
  while {[llength $freed]} {
    set net [$block findNet [lindex $freed end]]
    set freed [lrange $freed 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { set loaded 1 }
    }
    if {$loaded} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver isDoNotTouch] || [dict exists $keep [$driver getName]]} continue
    if {[string match SDFH* [$master getName]]} {
      utl::error FLW 946 "revb: register [$driver getName] lost every load, and taking a register out of a scan chain is not done here"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      if {[$iterm isOutputSignal] && $pin_net ne $net} {
        foreach other [$pin_net getITerms] { if {[$other isInputSignal]} { set loaded 1 } }
      }
      if {[$iterm isInputSignal]} { lappend inputs $pin_net }
    }
    if {$loaded} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    foreach input $inputs {
      lappend freed [$input getName]
      touch $input
    }
  }
  utl::info FLW 947 "revb: $removed dead cells removed"

  # scan enable from the nearest leaf of its buffer tree, set after placement
  set enable_leaves [dict create]
  foreach iterm [$block getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [$iterm getNet] ne "NULL"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      dict set enable_leaves [[$iterm getNet] getName] 1
    }
  }

  # input ports that reach logic without a buffer of their own
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set buffer [insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -net [get_nets -of_objects [get_ports [$port getName]]] \
      -buffer_name revb_input -net_name revb_input]
    lappend new_insts [find_inst [get_full_name $buffer]]
  }
}

# Placement of the new cells
# Each new cell starts at the mean of the cells it connects to, new ones
# included, so that a cone settles between its inputs and its register. A net
# of many pins pulls by its driver alone. A new register is held at the sinks
# of the clock leaf that will take it instead: on r11's database the angle
# unit's five flops sat near their data, about 100 um from the sequencer's
# gated leaf, whose buffer then drove them with a 67 ps slew at TT. Only new
# cells are legalised; the others are locked meanwhile.
proc leaf_centre {name} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[find_net $name] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc nearest_leaf_centre {points names} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  set best {}
  set best_distance inf
  foreach name $names {
    set leaf [leaf_centre $name]
    if {![llength $leaf]} continue
    set distance [expr {$count ? abs($x / $count - [lindex $leaf 0]) + abs($y / $count - [lindex $leaf 1]) : 0}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

if {[llength $new_insts]} {
  set fanout_limit 16
  set anchors [dict create]
  set links [dict create]
  foreach inst $new_insts {
    set points {}
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set pins [$net getITerms]
      foreach other $pins {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $new_insts $other_inst] >= 0} {
          lappend neighbours $other_inst
        } elseif {[llength $pins] <= $fanout_limit || [$other isOutputSignal]} {
          lappend points [centre $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[dict exists $new_registers $inst]} {
      set leaf [nearest_leaf_centre $points [dict get $new_registers $inst]]
      if {[llength $leaf]} {
        set points [list $leaf]
        set neighbours {}
      }
    }
    dict set anchors $inst $points
    dict set links $inst $neighbours
  }
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {inst points} $anchors {
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
      incr count
    }
  }
  set position [dict create]
  foreach inst $new_insts { dict set position $inst [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]] }
  for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_insts {
      set points [dict get $anchors $inst]
      foreach neighbour [dict get $links $inst] { lappend points [dict get $position $neighbour] }
      if {![llength $points]} continue
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set position $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  set core [$block getCoreArea]
  foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set far 0
  foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    lassign [centre $inst] cx cy
    set far [expr {max($far, abs($cx - $x) + abs($cy - $y))}]
  }
  utl::info FLW 948 "revb: [llength $new_insts] new cells placed, the farthest [format %.1f [expr {$far / 1000.0}]] um from its aim"
}

# Clock and scan enable of the new registers
# Each register joins the nearest leaf net of its clock, and the nearest
# branch of the scan enable tree. Both trees keep their cells.
proc nearest_net {inst names pin} {
  lassign [centre $inst] x y
  set best ""
  set best_distance inf
  foreach name $names {
    set net [find_net $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne $pin} continue
      lassign [centre [$iterm getInst]] sink_x sink_y
      incr sum_x $sink_x
      incr sum_y $sink_y
      incr count
    }
    if {!$count} continue
    set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 949 "revb: no net with $pin loads for [$inst getName] among [llength $names]" }
  return $best
}

dict for {inst leaves} $new_registers {
  set leaf [nearest_net $inst $leaves CLK]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  set enable [nearest_net $inst [dict keys $enable_leaves] SE]
  [$inst findITerm SE] connect $enable
  touch $enable
  utl::info FLW 950 "revb: [$inst getName] on clock leaf [$leaf getName]"
}

# Scan chains
# The stitcher of revision A puts the clk_core flops into chains 0 to 6, each a
# column of the die, and the clk_reg flops into chain 7, and orders each chain
# in strips of 10 um from south to north, west to east in even strips and east
# to west in odd ones. A new flop goes into the chain of its clock and column,
# at the place that order gives it.
proc scan_successors {net} {
  # SI pins and scan_out port buffers behind a net, through buffers and the
  # inverter pairs of timing repair
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[string match scan_port_buffer_scan_out* [$inst getName]]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[scan_successors $out] }
    }
  }
  return $found
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set pins [scan_successors $port_net]
  while {[llength $pins] == 1} {
    set inst [[lindex $pins 0] getInst]
    if {[string match scan_port_buffer_scan_out* [$inst getName]]} { return [list $flops [lindex $pins 0]] }
    lappend flops $inst
    if {[llength $flops] > 100000} break
    set pins [scan_successors [[$inst findITerm QN] getNet]]
  }
  utl::error FLW 951 "revb: chain $chain breaks after [llength $flops] flops"
}

proc serpentine_key {inst} {
  lassign [centre $inst] x y
  set row [expr {$y / [ord::microns_to_dbu 10]}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

proc key_before {left right} {
  expr {[lindex $left 0] < [lindex $right 0] || ([lindex $left 0] == [lindex $right 0] && [lindex $left 1] < [lindex $right 1])}
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  utl::error FLW 952 "revb: the clock of [$inst getName] reaches no port"
}

if {[dict size $new_registers]} {
  set chains {}
  set ends {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lassign [trace_chain $chain] flops end
    lappend chains $flops
    lappend ends $end
  }
  dict for {inst leaves} $new_registers {
    set port [clock_port $inst]
    lassign [centre $inst] x y
    if {$port eq "clk_reg"} {
      set chain 7
    } elseif {$port eq "clk_core"} {
      # the column whose flops lie nearest in x
      set chain 0
      set best inf
      for {set column 0} {$column < 7} {incr column} {
        set xs [lmap flop [lindex $chains $column] { lindex [centre $flop] 0 }]
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        set distance [expr {$x < $low ? $low - $x : $x > $high ? $x - $high : 0}]
        if {$distance < $best} {
          set best $distance
          set chain $column
        }
      }
    } else {
      utl::error FLW 953 "revb: [$inst getName] is clocked from $port"
    }
    set flops [lindex $chains $chain]
    set key [serpentine_key $inst]
    set index [llength $flops]
    for {set position 0} {$position < [llength $flops]} {incr position} {
      if {[key_before $key [serpentine_key [lindex $flops $position]]]} {
        set index $position
        break
      }
    }
    set next [expr {$index < [llength $flops] ? [[lindex $flops $index] findITerm SI] : [lindex $ends $chain]}]
    set net [$next getNet]
    # the scan_out port buffers are kept from repair, and refuse edits too
    set kept [[$next getInst] isDoNotTouch]
    [$next getInst] setDoNotTouch 0
    $next disconnect
    [$inst findITerm SI] connect $net
    $next connect [[$inst findITerm QN] getNet]
    [$next getInst] setDoNotTouch $kept
    touch $net
    touch [[$inst findITerm QN] getNet]
    lset chains $chain [linsert $flops $index $inst]
    utl::info FLW 954 "revb: [$inst getName] joins chain $chain at place $index"
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    lassign [trace_chain $chain] flops
    puts "scan: chain $chain has [llength $flops] flops, ends on [[lindex $flops end] getName]"
  }
}

# supplies of the new cells
global_connect

# Routing of the changed nets
proc route_touched {} {
  upvar #0 touched touched rerouted rerouted route_args route_args
  set block [ord::get_db_block]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set rerouted $name 1
  }
  set count [dict size $touched]
  set touched [dict create]
  if {$::revb_trial} return
  utl::info FLW 955 "revb: $count nets routed again"
  global_route -end_incremental
  detailed_route {*}$route_args
}

# setup of the paths through the patch's cells, worst first
proc report_patch_paths {label} {
  upvar #0 new_insts new_insts
  set pins {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pins [get_pins [$iterm getName]] }
    }
  }
  if {![llength $pins]} return
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $end]} { dict set ends $end [get_property $path slack] }
  }
  set count 0
  dict for {end slack} $ends {
    if {[incr count] > 10} break
    puts [format "revb %s: patched endpoint %s setup %.1f ps" $label $end $slack]
  }
  puts "revb $label: [dict size $ends] endpoints behind the patch's cells"
}
if {[info exists ::env(DOA_REVB_PATCH)]} {
  foreach inst $new_insts { touch_inst $inst }
  route_touched
  report_slacks "$mode mode, netlist changed"
  report_patch_paths "$mode mode, netlist changed"
}

# Timing repair
# Each round sizes and buffers the late paths, puts a hold buffer in front of
# every pin that misses hold by the margin, and routes the changed nets again.
# Cells that this round does not change are locked while the new ones are
# legalised.
# The first round also runs repair_design: on r11's database a new cell far
# from its driver and a new flop at the end of chain 7 left three inputs over
# the 320 ps slew limit.
set hold_margin $::env(DOA_ECO_HOLD_MARGIN)
set slew_repaired 0

# Loads that the patch hangs on revision A's nets. The cones reuse A's inner
# nets after a proof, and on the 1 GHz layout two of them took 17 and 16 new
# loads (an OA21x2 and an INVx1, at 166 and 314 ps of slew), which put the
# angle unit's zero flag 325 ps late; repair set that one end apart as out of
# reach and changed nothing. Where DOA_REVB_SPLIT_LOADS is set, a net of A
# that takes at least that many new loads gets a buffer in front of them, so
# that A's own loads keep their timing and the new ones a sharp edge.
proc split_patch_loads {threshold} {
  upvar #0 new_insts new_insts
  set loads [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      if {[string match eco_revb* [$net getName]]} continue
      dict lappend loads [$net getName] [get_pins [$iterm getName]]
    }
  }
  set split 0
  dict for {name pins} $loads {
    if {[llength $pins] < $threshold} continue
    insert_buffer -buffer_cell $::env(DOA_REVB_SPLIT_BUFFER) -load_pins $pins \
      -buffer_name eco_revb_split -net_name eco_revb_split
    puts "revb: [llength $pins] new loads of $name behind a buffer of their own"
    incr split
  }
  return $split
}

# Threshold swaps along the worst path, for an end that repair set apart:
# each cell of the path that has an SLVT twin takes it, which adds and moves
# no cell (DOA_REVB_VT_SWAP).
proc swap_path_vt {} {
  set db [ord::get_db]
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
      if {[string match SDF* $base] || [string match DFF* $base] || [string match ICG* $base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}

for {set round 1} {1} {incr round} {
  set setup [worst_slack -max]
  set misses [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  puts [format "revb %s mode, round %d: setup WNS %.1f ps, %d ends under %s ps of hold slack" $mode $round $setup [llength $misses] $hold_margin]
  if {($setup >= 0 && ![llength $misses] && $slew_repaired) || $round > $::env(DOA_ECO_ROUNDS)} break

  set before [snapshot]
  if {!$::revb_trial} { global_route -start_incremental }
  if {!$slew_repaired} {
    if {[info exists ::env(DOA_REVB_SPLIT_LOADS)]} {
      split_patch_loads $::env(DOA_REVB_SPLIT_LOADS)
    }
    repair_design
    set slew_repaired 1
  }
  if {$setup < 0} {
    if {[info exists ::env(DOA_REVB_VT_SWAP)]} {
      # the 1 GHz grade: a threshold swap adds and moves no cell
      repair_timing -setup -sequence {size buffer vt_swap} -skip_pin_swap -skip_gate_cloning
      estimate_parasitics -placement
      if {[worst_slack -max] < 0} {
        puts "revb: [swap_path_vt] cells of the late paths swapped to SLVT"
      }
    } else {
      repair_timing -setup -sequence {size buffer} -skip_pin_swap -skip_gate_cloning -skip_vt_swap
    }
  }
  foreach path $misses {
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_property $path endpoint] \
      -buffer_name revb_hold -net_name revb_hold
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      touch_inst $inst
    }
  }
  route_touched
  report_slacks "$mode mode, round $round"
}

if {[info exists ::env(DOA_REVB_PATCH)]} { report_patch_paths "$mode mode, repaired" }
if {!$::revb_trial} { check_antennas -report_file $::env(REPORTS_DIR)/revb_antennas.log }
if {!$::revb_trial && ![design_is_routed]} {
  utl::error FLW 956 "revb: unrouted nets are left"
}

# Disturbance in this session
set end [snapshot]
set added 0
set moved 0
set resized 0
dict for {name state} $end {
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  set old [dict get $start $name]
  if {[lrange $old 0 1] ne [lrange $state 0 1] || [lindex $old 3] ne [lindex $state 3]} { incr moved }
  if {[lindex $old 2] ne [lindex $state 2]} { incr resized }
}
set removed [llength [lmap name [dict keys $start] { expr {[dict exists $end $name] ? [continue] : $name} }]]
puts "revb $mode mode: $added cells added, $removed removed, $moved moved, $resized resized, [dict size $rerouted] nets routed again"

# fill and final views
if {[info exists ::env(DOA_REVB_FINISH)]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(DOA_REVB_TO)
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def [file rootname $::env(DOA_REVB_TO)].def
  write_verilog [file rootname $::env(DOA_REVB_TO)].v -remove_cells [find_physical_only_masters]
} else {
  write_db $::env(DOA_REVB_TO)
}
