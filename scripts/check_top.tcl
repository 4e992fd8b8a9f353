read_db $env(TOP_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set failures {}
proc rule {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    lappend ::failures $text
  }
}

# SLICE INSTANCES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdr_slice"} {
    lappend slices [$inst getName]
  }
}
set expected {}
for {set n 0} {$n < 8} {incr n} {
  lappend expected u_slice$n
}
rule [expr {[lsort $slices] eq $expected}] "eight tdr_slice instances u_slice0 to u_slice7 (found: [lsort $slices])"

if {[lsort $slices] eq $expected} {
  set box {}
  for {set n 0} {$n < 8} {incr n} {
    dict set box $n [[$block findInst u_slice$n] getBBox]
  }

  # ORIENTATION
  for {set n 0} {$n < 8} {incr n} {
    set orientation [[$block findInst u_slice$n] getOrient]
    set wanted [expr {$n < 4 ? "MX" : "R0"}]
    rule [expr {$orientation eq $wanted}] "u_slice$n orientation $orientation, wanted $wanted"
  }

  # ROWS AND COLUMNS
  # Each row shares one y, and its columns step west to east in slice order.
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set bottoms [lsort -unique [lmap n $row {[dict get $box $n] yMin}]]
    rule [expr {[llength $bottoms] == 1}] "slices $row share one row"
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set west_box [dict get $box $west]
      set east_box [dict get $box $east]
      set gap [expr {[$east_box xMin] - [$west_box xMax]}]
      rule [expr {$gap >= 0}] [format "u_slice%d lies east of u_slice%d (gap %.3f um)" $east $west [um $gap]]
      rule [expr {$gap <= round(12.0 * $dbu)}] \
        [format "channel between u_slice%d and u_slice%d %.3f um, at most 12 um" $west $east [um $gap]]
    }
  }
  foreach upper {0 1 2 3} lower {4 5 6 7} {
    set upper_box [dict get $box $upper]
    set lower_box [dict get $box $lower]
    rule [expr {abs([$upper_box xMin] - [$lower_box xMin]) <= round(1.0 * $dbu)}] \
      "u_slice$upper stands over u_slice$lower"
  }

  # SPINE
  # Top cells sit only in the spine and in the clock strip west of the slices.
  set lower_top [tcl::mathfunc::max {*}[lmap n {4 5 6 7} {[dict get $box $n] yMax}]]
  set upper_bottom [tcl::mathfunc::min {*}[lmap n {0 1 2 3} {[dict get $box $n] yMin}]]
  set spine [expr {$upper_bottom - $lower_top}]
  rule [expr {$spine > 0}] [format "horizontal spine between the rows, %.3f um tall" [um $spine]]
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach n {0 1 2 3 4 5 6 7} {
      set slice [dict get $box $n]
      if {[$cell xMax] > [$slice xMin] && [$cell xMin] < [$slice xMax] &&
          [$cell yMax] > [$slice yMin] && [$cell yMin] < [$slice yMax]} {
        incr inside
      }
    }
  }
  rule [expr {$inside == 0}] "no top cell overlaps a slice ($inside found)"

  # DATA PORTS
  foreach n {0 1 2 3 4 5 6 7} {
    set slice [dict get $box $n]
    set edge [expr {$n < 4 ? "north" : "south"}]
    set edge_y [expr {$n < 4 ? [$die yMax] : [$die yMin]}]
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![regexp "^(ig|eg)${n}_" [$bterm getName]]} {
        continue
      }
      incr count
      set pin [$bterm getBBox]
      set on_edge [expr {$n < 4 ? [$pin yMax] == $edge_y : [$pin yMin] == $edge_y}]
      if {!$on_edge || [$pin xMin] < [$slice xMin] || [$pin xMax] > [$slice xMax]} {
        lappend wrong [$bterm getName]
      }
    }
    rule [expr {$count > 0 && [llength $wrong] == 0}] \
      [string trim "ig${n}/eg${n} ports on the $edge edge over u_slice$n ($count pins, [llength $wrong] misplaced) [lrange $wrong 0 3]"]
  }
}

# CLOCK PORT
# clk_core must reach the south or west edge within 20 um of the southwest corner.
set clock [$block findBTerm clk_core]
if {$clock eq "NULL"} {
  rule 0 "clk_core port exists"
} else {
  set pin [$clock getBBox]
  set on_edge [expr {[$pin yMin] == [$die yMin] || [$pin xMin] == [$die xMin]}]
  set dx [expr {[$pin xMin] - [$die xMin]}]
  set dy [expr {[$pin yMin] - [$die yMin]}]
  set near [expr {$dx <= round(20.0 * $dbu) && $dy <= round(20.0 * $dbu)}]
  rule [expr {$on_edge && $near}] \
    [format "clk_core on the south or west edge within 20 um of the southwest corner (at %.3f, %.3f um)" \
      [um $dx] [um $dy]]
}

# THRESHOLD VOLTAGE MIX
source scripts/slvt_count.tcl
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
rule [expr {$cells > 0 && $share <= 0.25}] \
  [format "SLVT share %.1f%% of %d top cells, at most 25%%" [expr {100 * $share}] $cells]

# PIN LAYERS
proc signal_type {type} {
  return [expr {$type ni {POWER GROUND}}]
}
set high {}
foreach bterm [$block getBTerms] {
  if {![signal_type [$bterm getSigType]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high [$bterm getName]
      }
    }
  }
}
set slice_master [$db findMaster tdr_slice]
if {$slice_master ne "NULL"} {
  foreach mterm [$slice_master getMTerms] {
    if {![signal_type [$mterm getSigType]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
          lappend high tdr_slice/[$mterm getName]
        }
      }
    }
  }
}
rule [expr {[llength $high] == 0}] [string trim "no signal pin above M7 ([llength $high] found) [lrange [lsort -unique $high] 0 3]"]

if {[llength $failures]} {
  puts "top check: [llength $failures] rules broken"
  exit 1
}
puts "top check: all rules hold"
