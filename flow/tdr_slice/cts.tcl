set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram7_128x64}
set reports build/flow/tdr_slice/reports
file mkdir $reports

# LIBRARIES AT TWO CORNERS
# The SRAM views are typical only and serve both corners. The kit's SIMPLE_RVT FF file is a link
# to a later release whose XOR and half-adder arcs differ from the SS view (STA-1111). RVT logic
# is barred, so those warnings touch no cell of the slice.
source $platform/liberty_suppressions.tcl
define_corners ss ff
set kit_libs {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
              SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach {corner process} {ss SS ff FF} {
  foreach vt {LVT SLVT RVT} {
    foreach pattern $kit_libs {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $process]
    }
  }
  foreach sram $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}
read_db build/flow/tdr_slice/5_place.odb
read_sdc constraints/tdr_slice.func.sdc

# WIRES
# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M6, so M5 (19 ohm/um)
# is the nearer estimate and keeps the builder from adding levels for a slew it will not see.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# SRAM CLOCK PINS
# The tree builder puts macros on a macro tree of their own, which clocks them well ahead of
# the registers around them. Their clock pins are taken off clk_core here and joined to the
# nearest register leaf after the tree is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_core"} {
    error "cts: [$inst getName]/clk is not on clk_core"
  }
  $iterm disconnect
  lappend sram_clocks $iterm
}
if {[llength $sram_clocks] != 4} {
  error "cts: found [llength $sram_clocks] SRAM clock pins, expected 4"
}

# CLOCK TREE
set cts_start [clock seconds]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable
set cts_seconds [expr {[clock seconds] - $cts_start}]

proc leaf_driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return ""
}

# The leaves of the register tree are named clknet_leaf_*_clk_core_regs. Only those that clock
# flops are taken, so that an SRAM is clocked with its registers and not with the clock gates.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_core_regs [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
if {![llength $leaves]} {
  error "cts: no register leaf of clk_core found for the SRAM clock pins"
}

foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best ""
  foreach net $leaves {
    set distance [leaf_driver_distance $net $x $y]
    if {$distance ne "" && ($best eq "" || $distance < $best)} {
      set best $distance
      set nearest $net
    }
  }
  $iterm connect $nearest
  puts [format "cts: %s/clk on %s, driver %.1f um away" [[$iterm getInst] getName] \
          [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# CONSTRAINTS WITH THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now, so the
# SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_sdc constraints/tdr_slice.func.sdc
estimate_parasitics -placement

proc report_state {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set line [format "%s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts "cts: $line"
    lappend ::timing_summary $line
  }
}
set timing_summary {}
report_state "before repair"

# TIMING REPAIR
# LVT first. SLVT is freed only for the setup paths that LVT leaves failing, and barred again
# before hold repair, which must not spend the SLVT share on delay buffers. The 15 ps hold
# margin covers the slice's hold being worse in flat timing than alone.
set repair_start [clock seconds]
repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin 15
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}]
  repair_timing -setup -setup_margin 5
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -hold -hold_margin 15
}
set repair_seconds [expr {[clock seconds] - $repair_start}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_state "after repair"

write_db build/flow/tdr_slice/6_cts.odb

# REPORTS
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $reports/6_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
    > $reports/6_cts_hold_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $reports/6_cts_skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt

set summary [open $reports/6_cts_clock.rpt w]

# Insertion is the late propagated arrival of the rising edge at each clock pin, since the SDC
# gives no source latency. Clock gates are left out of the registers' figures.
proc sink_arrivals {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $latest $clock $corner] || $arrival > [dict get $latest $clock $corner]} {
        dict set latest $clock $corner $arrival
      }
    }
    $paths finish
    dict for {clock corners} $latest {
      dict for {corner arrival} $corners {
        dict lappend found "$clock $corner" $arrival
      }
    }
  }
  return $found
}

set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[[$pin instance] cell] name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} {
    lappend registers $pin
  }
}
set arrivals [sink_arrivals $registers]
puts $summary "insertion at the register clock pins (ps)"
puts $summary [format "%-11s %-7s %7s %8s %8s %8s %8s" clock corner pins min max mean skew]
foreach clock {clk_core clk_egress} {
  foreach corner {ss ff} {
    if {![dict exists $arrivals "$clock $corner"]} {
      error "cts: no propagated arrival of $clock at $corner"
    }
    set values [dict get $arrivals "$clock $corner"]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    puts $summary [format "%-11s %-7s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
                     $minimum $maximum [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                     [expr {$maximum - $minimum}]]
  }
}

puts $summary "\nSRAM clock pins (ps)"
foreach iterm $sram_clocks {
  set name [[$iterm getInst] getName]
  set arrivals [sink_arrivals [get_pins $name/clk]]
  puts $summary [format "%-30s ss %6.1f ff %6.1f" $name [dict get $arrivals "clk_core ss"] \
                   [dict get $arrivals "clk_core ff"]]
}

puts $summary "\ntiming (ps)"
foreach line $timing_summary {
  puts $summary $line
}

set cells 0
set slvt 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  } elseif {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
  }
}
sta::redirect_string_begin
report_design_area
set area [string trim [sta::redirect_string_end]]

puts $summary "\ncells"
puts $summary [format "SLVT %d of %d cells (%.1f%%, at most 25%%)" $slvt $cells \
                 [expr {100.0 * $slvt / $cells}]]
puts $summary "clock buffers $clock_buffers, hold buffers $hold_buffers"
puts $summary $area
puts $summary "\nruntime: tree $cts_seconds s, repair $repair_seconds s"
close $summary
puts [exec cat $reports/6_cts_clock.rpt]
