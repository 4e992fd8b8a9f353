set reports build/flow/tdr_top/reports
set top_layer M7
set clock_layers M6-M7
set guides build/flow/tdr_top/6_groute.guide
source flow/tdr_top/corners.tcl
source flow/tdr_slice/summary.tcl
read_db build/flow/tdr_top/6_groute_shift.odb
set ::clock_tree_built 1
read_sdc constraints/tdr_top.func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# FUNCTIONAL TIMING AFTER THE SHIFT REPAIR
source flow/scripts/route_layers.tcl
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_state route "func after shift repair"

# Setup is mended only where the shift delay cells broke it, and hold is left as the
# functional pass left it.
if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_crit_vt_swap
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_state route "func setup repaired"
}
report_checks -path_delay max -group_path_count 5 -format end > $reports/groute_func_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/groute_func_hold.rpt
check_antennas
write_guides $guides

write_db build/flow/tdr_top/6_groute.odb
