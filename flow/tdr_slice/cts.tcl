set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram7_128x64}
set reports build/flow/tdr_slice/reports
file mkdir $reports

source flow/tdr_slice/corners.tcl
source flow/tdr_slice/summary.tcl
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

# CLOCK GATES
# The wrapper names the kit's weakest RVT gate, which sits in the clock path of every gated
# register. Each gets its stronger SLVT twin, with the same pins.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates set to ICGx2_ASAP7_75t_SL"

# CLOCK TREE
# SLVT buffers take about 45 ps off the insertion at SS, for some 2,000 cells of the 25% SLVT
# share.
set cts_start [clock seconds]
unset_dont_use [get_lib_cells BUFx12_ASAP7_75t_SL]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable
set_dont_use [get_lib_cells BUFx12_ASAP7_75t_SL]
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

# SCAN CHAINS BY CLOCK LEAF
source flow/scripts/scan_stitch.tcl

# REPAIR WITH THE TREE
set sdc_file constraints/tdr_slice.func.sdc
source flow/scripts/tree_repair.tcl

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_state cts "after repair"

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

write_summary $reports/6_cts_clock.rpt [list "runtime: tree $cts_seconds s, repair $repair_seconds s"]
