# TOP ECO, REPAIR ON THE ROUTED ECO
# The ECO's first repair times the top on the start's extraction, in which the 9,327 nets that it
# routes again have no parasitics. Routed and extracted, run 38's first pass read SS setup -29.5 ps
# (u_alloc.decode_onehot[8] through the allocator decode into gen_queue[7]'s fill count, its SDFHx1
# output at 186.7 ps of slew) and 8 pins over the 320 ps slew limit. This session times the routed
# ECO on its own extraction, repairs slew, setup with 5 ps of margin and hold, and writes the
# placed database that eco/tdr_top_route.tcl routes again, with the changed nets unrouted.
set out build/eco/tdr_top
set reports $out/reports
set views $out/slice
set sdc_file constraints/tdr_top.func.sdc
set top_layer M7
set clock_layers M6-M7

source eco/corners.tcl
foreach {corner view} {ss slow ff fast} {
  read_liberty -corner $corner $views/tdr_slice_$view.lib
}
source flow/tdr_slice/summary.tcl
source eco/common.tcl
read_db $out/7_first.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
source flow/scripts/route_layers.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $out/7_first.spef
}
report_state repair "routed ECO, extracted"
report_electrical "routed ECO"

remove_fillers
global_route -start_incremental
set record [layout_record $block]

# REPAIR
# The cell choice of the ECO's first repair: SLVT and the weak drives barred for slew, SLVT free for
# setup, the delay cells for hold. The nets that this session adds have no parasitics, so slew and
# capacitance keep 10% margins.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_electrical "after slew repair"
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
if {[sta::worst_slack_cmd max] < 5} {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
report_state repair "after repair"
report_electrical "after repair"

# LEGALIZATION AND INCREMENTAL ROUTE START
legalize $record
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
set changes [layout_changes $record $block]
foreach net [dict get $changes nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $reports/repair_changes.rpt w]
foreach kind {removed added swapped resized moved} {
  puts $channel "$kind [llength [dict get $changes $kind]]: [lsort [dict get $changes $kind]]"
  puts "repair: cells $kind [llength [dict get $changes $kind]]"
}
puts $channel "nets routed again [llength [dict get $changes nets]]"
close $channel
puts "repair: nets routed again [llength [dict get $changes nets]]"
write_db $out/7_repaired.odb
