set platform $::env(FLOW_HOME)/platforms/asap7
set out build/flow/tdr_top
set reports $out/reports
file mkdir $reports

read_db $out/3_pdn.odb

# LIBERTY AT SS
source $platform/liberty_suppressions.tcl
set kit_libs {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
              SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
foreach vt {LVT SLVT RVT} {
  foreach pattern $kit_libs {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
  }
}
read_liberty $out/slice/tdr_slice_slow.lib

# SCAN FLOPS
source flow/scripts/scan_swap.tcl
global_connect

# CONSTRAINTS AND PARASITICS
read_sdc constraints/tdr_top.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# CELLS BARRED FROM REPAIR
# The weakest drives and DFFHQx4 stay barred as in synthesis, and RVT is kept for the clock
# gate. SLVT is left out of repair here, since synthesis already spends most of its share.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# SYNTHESIS BUFFERS
# ABC buffers its fanouts without knowing where the loads will sit. They are removed, and
# repair_design buffers the placed nets instead.
remove_buffers

# GLOBAL PLACEMENT
# A target of 0.4 spreads the crossbar and allocator along the spine. At 0.6 they packed into two
# clusters whose M2 demand the detailed router could not clear. Timing-driven mode keeps the
# allocator's queues together.
global_placement -timing_driven -density 0.4

# INPUT PORT BUFFERS
# Every input but the clocks gets a buffer beside its port. The resets and test controls run
# from the spine's west end to all eight slices, and repair_design leaves a net alone while a
# port drives it, so the buffer lets the net behind it be repeated. The data ports' buffers
# stand in the port margin over their slice pins. insert_buffer is given both names, since it
# crashes while making up an instance name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [regexp {^clk_} $name]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
  regsub -all {\W} $name _ base
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$bterm getNet] getName] -location $location \
    -buffer_name ${base}_port_buffer -net_name ${base}_buffered
}

# DATA OUTPUT BUFFERS
# Each slice output that leaves the die drives its port through a buffer in the port margin.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(ig|eg)\d_} $name]} {
    continue
  }
  regsub -all {\W} $name _ base
  set port_net [$bterm getNet]
  set slice_net [odb::dbNet_create $block ${base}_unbuffered]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $slice_net
  }
  set buffer [odb::dbInst_create $block $buffer_master ${base}_port_buffer]
  [$buffer findITerm A] connect $slice_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# SCAN CHAINS
# The top's own flops join chains 0 to 2 between slice 4 and the scan_out ports.
source flow/scripts/scan_stitch.tcl

# SCAN OUTPUT GATES
# Chains 0 to 2 come back from the top's registers in the middle of the spine, about 300 um
# from their ports. Each scan_out is ANDed with scan_en and buffered beside its port, so in
# the functional mode the ports are constant and carry no path.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set enable_net [[$block findBTerm scan_en] getNet]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
    continue
  }
  set port_net [$bterm getNet]
  set chain_net [odb::dbNet_create $block scan_out_${chain}_chain]

  # The stitch moved the port off the net from slice 7, which still bears the port's name. A
  # written netlist would then drive the port bit from two places, so that net is renamed, and
  # the chain's recorded head with it.
  set head [$block findNet $name]
  if {$head ne "NULL" && $head ne $port_net} {
    $head rename scan_head_$chain
    [odb::dbStringProperty_find $block scan_head_$chain] setValue scan_head_$chain
  }
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $chain_net
  }
  set gated_net [odb::dbNet_create $block scan_out_${chain}_gated]
  set gate [odb::dbInst_create $block $and_master scan_out_${chain}_gate]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_port_buffer]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $gate setLocation [$box xMax] [$box yMin]
  $gate setPlacementStatus PLACED
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
}

global_connect

# REPAIR
# The functional constraints hold scan_en and test_mode constant, and repair_design skips a
# constant net, so their trees to every scan flop and clock gate would stay unbuffered. The
# case analysis is lifted for the repair and set again for the report.
# The slice views carry no slew limit on their pins, so long nets into the slices are cut by
# length instead, at 200 um, a little above the 151 um that the resizer finds best.
# After timing-driven placement the resizer keeps the driver list of its last pass until a repair
# inserts buffers, so only a second repair reaches the port buffers and gates added since then.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 200 -slew_margin 5
repair_design -max_wire_length 200 -slew_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_tns > $reports/4_place_tns.rpt
report_wns >> $reports/4_place_tns.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/4_place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/4_place_worst.rpt
report_checks -path_delay min -digits 1 >> $reports/4_place_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
report_tns
report_wns
report_worst_slack -min

# SPINE UTILIZATION
# The spine lies between the two placement blockages. Its row area is set against the cells
# placed in it, taps included and the slices left out.
set blockage_edges {}
foreach blockage [$block getBlockages] {
  lappend blockage_edges [[$blockage getBBox] yMin] [[$blockage getBBox] yMax]
}
set edges [lsort -integer $blockage_edges]
set spine_bottom [lindex $edges 1]
set spine_top [lindex $edges 2]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set row_area [expr {$row_area + [$box area]}]
  }
}
set cell_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set dbu2 [expr {[$block getDefUnits] ** 2}]
puts [format "place: spine utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
  [expr {100.0 * $cell_area / $row_area}] [expr {double($cell_area) / $dbu2}] \
  [expr {double($row_area) / $dbu2}]]
puts [format "place: %d cells without taps, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $out/4_place.odb

# PICTURE
# Cells are smaller than a pixel at this scale, so the placement density map shows the spine.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $out/4_place.png
