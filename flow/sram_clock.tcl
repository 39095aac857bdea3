# Vicenza-DOA: hang the SRAM clock pins on the register tree

# Each SRAM is clocked from a tree net that arrives at least DOA_SRAM_LEAD
# before the earliest flop driving its inputs, at the fast corner. The lead
# covers the macros' hold time without hold buffers on the bank inputs, and it
# is charged to the setup budget of those paths.

set lead_goal [expr {$::env(DOA_SRAM_LEAD) + $::env(DOA_SRAM_LEAD_MARGIN)}]
set fast_corner fast

# Midway between early and late arrival of the rising clock edge at a pin.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

proc earliest_input_flop {macro corner} {
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} continue
    if {[get_full_name [get_cells -of_objects $start]] eq $macro} continue
    set arrival [rise_arrival $start $corner]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
  }
  return $earliest
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# tree nets of each clock, in upright polarity
# Walk from the clock net through the tree's buffers and inverters. Clock
# gates and registers end the walk.
proc tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted} { lappend found $net }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
      if {$cell eq ""} continue
      if {[get_property $cell is_buffer]} {
        set flip 0
      } elseif {[get_property $cell is_inverter]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
estimate_parasitics -placement

set candidates [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  if {[dict exists $candidates $net_name]} continue
  set nets {}
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set arrival [rise_arrival [get_pins $pin_name] $fast_corner]
    if {$arrival eq ""} continue
    lappend nets [list $net [pin_location $driver] $arrival]
  }
  dict set candidates $net_name $nets
}

# Each SRAM gets a buffer of its own beside its clock pin, because the pin's
# 25 fF would slow a tree net and every flop on it. The buffer's input then goes
# to the cheapest tap that keeps the lead once its wire is estimated: lead beyond
# the goal costs the SRAM input paths setup time, and one picosecond of it
# counts as one micron of wire.
set buffer_master [[ord::get_db] findMaster $::env(DOA_SRAM_CLOCK_BUFFER)]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set earliest [earliest_input_flop $inst_name $fast_corner]
  if {$earliest eq ""} { error "no clocked flop drives $inst_name" }

  set clock_pin [$inst findITerm clk]
  lassign [pin_location $clock_pin] x y
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set buffer [odb::dbInst_create $block $buffer_master ${inst_name}_clkbuf]
  $buffer setLocation [expr {$x + $side * 2000}] $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${inst_name}_clk]
  $sram_net setSigType CLOCK
  $clock_pin connect $sram_net
  [$buffer findITerm Y] connect $sram_net
  set buffer_input [$buffer findITerm A]

  set ranked {}
  foreach candidate [dict get $candidates $net_name] {
    lassign $candidate net location arrival
    set excess [expr {$earliest - $arrival - $lead_goal}]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$excess < 0 || $distance > $::env(DOA_SRAM_TAP_REACH) * 1000} continue
    lappend ranked [list [expr {$excess + $distance / 1000.0}] $net $distance]
  }
  set kept ""
  # Trials in order of cost, each with the buffer beside the SRAM. Where
  # DOA_SRAM_BUFFER_AT_TAP is set, every tap is first tried with the buffer
  # beside the tap's driver instead, so that the tree net takes one input pin
  # and no long wire, since a tap high in the tree would else delay every flop
  # below it; the buffer goes beside the SRAM only where no tap keeps the lead
  # that way.
  set trials {}
  set sorted [lsort -real -index 0 $ranked]
  if {[info exists ::env(DOA_SRAM_BUFFER_AT_TAP)]} {
    foreach candidate $sorted { lappend trials [list tap {*}$candidate] }
  }
  foreach candidate $sorted { lappend trials [list sram {*}$candidate] }
  set sram_location [list [expr {$x + $side * 2000}] $y]
  foreach trial $trials {
    lassign $trial where cost net distance
    if {$where eq "tap"} {
      lassign [pin_location [$net getFirstOutput]] tap_x tap_y
      $buffer setLocation [expr {$tap_x + 1000}] $tap_y
    } else {
      $buffer setLocation {*}$sram_location
    }
    $buffer_input connect $net
    estimate_parasitics -placement
    set lead [expr {[earliest_input_flop $inst_name $fast_corner] - [rise_arrival [get_pins $inst_name/clk] $fast_corner]}]
    if {$lead >= $lead_goal} {
      set kept $net
      break
    }
    $buffer_input disconnect
  }
  if {$kept eq ""} { error "no tree net within reach leads the input flops of $inst_name by $lead_goal ps" }
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "sram clock %s from %s, %.1f um away, lead %.1f ps at %s%s" \
    $inst_name [$kept getName] [expr {$distance / 1000.0}] $lead $fast_corner \
    [expr {$where eq "tap" ? ", buffer beside the tap" : ""}]]
}

estimate_parasitics -placement
