# Holds a placed slice database to the floorplan and scan rules of the specification.
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl, with FLOORPLAN_START (the
# floorplan database) and FLOORPLAN_ODB (the placed one) in the environment. It lists every
# broken rule and exits non-zero if there is one.

read_db $env(FLOORPLAN_START)
set start_block [ord::get_db_block]
set dbu [$start_block getDbUnitsPerMicron]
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

# Fillers are left out, so the final database reads the same as the placed one.
proc utilization {block} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {$used / $core_area}]
}

# UTILIZATION AT THE FLOORPLAN
# A second database cannot be read into one session, so the placed one is read by a child.
if {![info exists env(FLOORPLAN_CHILD)]} {
  set start_utilization [utilization $start_block]
  rule [expr {abs($start_utilization - 0.53) <= 0.01}] \
    [format "floorplan utilization %.3f within 0.01 of 0.53" $start_utilization]
  set env(FLOORPLAN_CHILD) 1
  set env(FLOORPLAN_START) $env(FLOORPLAN_ODB)
  set status [catch {exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr}]
  if {$status || [llength $failures]} {
    puts "floorplan check: rules broken"
    exit 1
  }
  exit 0
}

set block $start_block
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION AFTER PLACEMENT
# The late kit update upsizes cells in place, so the logic columns keep room.
set placed_utilization [utilization $block]
rule [expr {$placed_utilization <= 0.70}] [format "placed utilization %.3f at most 0.70" $placed_utilization]

# MACROS
proc sram {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set staging [sram fakeram_256x128 {staging}]
set bank0 [sram fakeram_256x128 {token_store.*bank0}]
set bank1 [sram fakeram_256x128 {token_store.*bank1}]
set queue [sram fakeram7_128x64 {desc_queue}]
rule [expr {[llength $staging] == 1 && [llength $bank0] == 1 && [llength $bank1] == 1 && [llength $queue] == 1}] \
  "one staging SRAM, two token-store banks and one descriptor SRAM"

set macros [list $staging $bank0 $bank1 $queue]
if {[llength [join $macros]] == 4} {
  rule [expr {[$staging getOrient] eq "MY"}] "staging is MY (pins east)"
  rule [expr {[$bank0 getOrient] eq "MY"}] "token-store bank 0 is MY"
  rule [expr {[$bank1 getOrient] eq "R0"}] "token-store bank 1 is R0 (pins west)"
  rule [expr {[$queue getOrient] eq "R0"}] "descriptor SRAM is R0"

  set s [$staging getBBox]
  set b0 [$bank0 getBBox]
  set b1 [$bank1 getBBox]
  set q [$queue getBBox]
  rule [expr {[$s xMin] == [$core xMin]}] "staging flush with the west core edge"
  rule [expr {[$b1 xMax] == [$core xMax] && [$q xMax] == [$core xMax]}] "bank 1 and descriptor SRAM flush with the east core edge"
  rule [expr {[$s xMax] < [$b0 xMin] && [$b0 xMax] < [$b1 xMin]}] "three macro columns west to east: staging, bank 0, bank 1"
  rule [expr {[$q yMin] >= [$b1 yMax] && [$q yMax] == [$core yMax]}] "descriptor SRAM stacked north of bank 1 at the north core edge"
  foreach inst [list $staging $bank0] {
    set box [$inst getBBox]
    set below [expr {[$box yMin] - [$core yMin]}]
    set above [expr {[$core yMax] - [$box yMax]}]
    rule [expr {abs($below - $above) <= 2 * 270}] "[$inst getName] centered north to south"
  }

  # KEEP-OUTS
  # No standard cell stands within the 2 um halo of a macro.
  set halo [expr {round(2.0 * $dbu) - 1}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro [join $macros] {
      set m [$macro getBBox]
      if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
          [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
        incr intruders
      }
    }
  }
  rule [expr {$intruders == 0}] "no standard cell inside a macro halo ($intruders found)"

  # PIN SIDES
  set ingress_column [list [$s xMax] [$b0 xMin]]
  set egress_column [list [$b0 xMax] [$b1 xMin]]
  proc side_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return other
  }
  proc within {bterm span} {
    set box [$bterm getBBox]
    return [expr {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]}]
  }
  set groups [list \
    ig_*  south $ingress_column \
    eg_*  south $egress_column \
    cq_*  north $ingress_column \
    gr_*  north $ingress_column \
    xs_*  north $ingress_column \
    xd_*  north $egress_column]
  foreach {pattern edge span} $groups {
    set count 0
    set wrong 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      if {[side_of $bterm] ne $edge || ![within $bterm $span]} {
        incr wrong
      }
    }
    rule [expr {$count > 0 && $wrong == 0}] "$pattern pins on the $edge edge over their column ($count pins, $wrong misplaced)"
  }
  set others 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk_|rst_|scan_|test_mode|slice_id)} $name] && [side_of $bterm] ne "north"} {
      incr others
    }
  }
  rule [expr {$others == 0}] "clock, reset, scan, test and slice_id pins on the north edge"
  foreach clock {clk_core clk_egress} {
    set box [[$block findBTerm $clock] getBBox]
    set center [expr {([$die xMin] + [$die xMax]) / 2}]
    rule [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center) <= 10 * $dbu}] "$clock within 10 um of the north edge center"
  }
}

# ROUTING LAYERS
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        incr high
      }
    }
  }
}
rule [expr {$high == 0}] "no slice pin above M6 ($high found)"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
        incr high_wires
      }
    }
  }
}
rule [expr {$high_wires == 0}] "no supply strap above M6 ($high_wires found)"

# THRESHOLD VOLTAGE MIX
source scripts/slvt_count.tcl
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
rule [expr {$cells > 0 && $share <= 0.25}] \
  [format "SLVT share %.1f%% of %d slice cells, at most 25%%" [expr {100 * $share}] $cells]

# SCAN
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  } elseif {[string match SDF* $name]} {
    incr scan
  }
}
rule [expr {$plain == 0 && $scan > 0}] "every flop is a scan flop ($scan scan, $plain plain)"

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] rules broken"
  exit 1
}
puts "floorplan check: all rules hold"
