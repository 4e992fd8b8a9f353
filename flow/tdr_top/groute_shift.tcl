set reports build/flow/tdr_top/reports
set top_layer M7
set clock_layers M6-M7
source flow/tdr_top/corners.tcl
source flow/tdr_slice/summary.tcl
read_db build/flow/tdr_top/6_groute_func.odb
set ::clock_tree_built 1
read_sdc constraints/tdr_top.shift.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# GLOBAL ROUTE
source flow/scripts/route_layers.tcl
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_state route "shift before repair"
report_checks -path_delay min -group_path_count 5 -format end > $reports/groute_shift_hold_before.rpt

# HOLD IN SHIFT
# With the reset synchronizers bypassed, the reset ports reach the top's clock gate enables
# directly, and those gates are clocked about 600 ps after the port. Delay cells go on those
# nets here, after the functional repair, so that functional setup is checked again after them.
global_route -start_incremental
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_state route "shift after repair"
report_checks -path_delay min -group_path_count 5 -format end > $reports/groute_shift_hold_after.rpt

write_db build/flow/tdr_top/6_groute_shift.odb
