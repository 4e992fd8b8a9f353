set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# GLOBAL ROUTE
source flow/scripts/route_layers.tcl
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_state route "global route"

# REPAIR AT GLOBAL ROUTE
# Hold first, with the delay cells as in the tree stage. Setup is mended only if it fails.
global_route -start_incremental

# ELECTRICAL REPAIR ON THE ROUTE
# The test_mode and scan_en nets reach every clock gate. Sized on the placement estimate, a
# BUFx24 driving 100 gates over 60 um read 2 kohm once routed on M2 and M3, and 414 ps of slew
# at the gates (run 23). The nets are held constant in the functional mode, so the case analysis
# is lifted while they are repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
# The SRAM views are typical only, and the write data's hold at FF fell a further 7 ps from this
# estimate to extraction (run 21: -5.7 ps at bank 1). Their clock pins carry 10 ps more hold
# uncertainty while hold is repaired. Sign-off reads the SDC alone.
set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~fakeram*"] -filter "name==clk"]
if {[llength $sram_clocks]} {
  set_clock_uncertainty -hold 20 $sram_clocks
}
if {[info exists hold_uncertainty]} {
  dict for {clock value} $hold_uncertainty {
    set_clock_uncertainty -hold $value [get_clocks $clock]
  }
}
if {![info exists hold_margin]} {
  set hold_margin 10
}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_crit_vt_swap
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_state route "after repair"

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this reports nothing to repair.
check_antennas
write_guides $guides
