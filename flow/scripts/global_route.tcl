set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# GLOBAL ROUTE
# M1 carries the rails and the cells' pins. The clock stays on M4 and above, over the logic's
# short wires.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The first detailed route of the slice spent most of its four hours on M2 end-of-line and
# spacing misses while M5 and M6 carried a tenth of the wire. Lower layers are derated harder
# so that longer nets climb.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$top_layer 0.15
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_state route "global route"

# REPAIR AT GLOBAL ROUTE
# Hold first, with the delay cells as in the tree stage. Setup is mended only if it fails.
global_route -start_incremental
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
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
