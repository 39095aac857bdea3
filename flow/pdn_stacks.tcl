# Vicenza-DOA power grid: M7 straps cut back to M6-M8 via stacks after pdngen

set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set stacks 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    set lower {}
    set upper {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        switch -- [via_layers $box] {
          {M6 M7} { lappend lower $box }
          {M7 M8} { lappend upper $box }
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps $box
      }
    }
    set stubs {}
    set doomed $straps
    foreach strap $straps {
      set x1 [$strap xMin]
      set x2 [$strap xMax]
      set tops {}
      foreach box $upper {
        if {[$box xMin] < $x2 && [$box xMax] > $x1} { lappend tops $box }
      }
      foreach top $tops {
        set y1 [$top yMin]
        set y2 [$top yMax]
        foreach bottom $lower {
          if {[$bottom xMin] < $x2 && [$bottom xMax] > $x1 && [$bottom yMin] < $y2 && [$bottom yMax] > $y1} {
            set y1 [expr {min($y1, [$bottom yMin])}]
            set y2 [expr {max($y2, [$bottom yMax])}]
          }
        }
        lappend stubs [list $x1 $y1 $x2 $y2]
      }
      foreach bottom $lower {
        if {[$bottom xMin] >= $x2 || [$bottom xMax] <= $x1} continue
        set covered 0
        foreach top $tops {
          if {[$bottom yMin] < [$top yMax] && [$bottom yMax] > [$top yMin]} { set covered 1 }
        }
        if {!$covered} { lappend doomed $bottom }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
    foreach stub $stubs {
      odb::dbSBox_create $swire $m7 {*}$stub STRIPE
      incr stacks
    }
  }
}
utl::info FLW 931 "grid: $stacks M6 to M8 via stacks"

source [file join [file dirname [info script]] check_grid.tcl]
