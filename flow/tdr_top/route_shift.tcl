# SHIFT HOLD ON THE ROUTED TOP
# The second of the three sessions on the routed top, after the clock session. Shift goes first, so that the functional
# session after it checks setup with the shift mode's delay cells in place, and its own hold cells
# only add delay to paths that shift has already passed. The new cells are placed and given guides
# here; their nets are routed in the route ECO stage.
source flow/tdr_top/route_timing.tcl
read_db $out/6_route_clock.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/tdr_top.shift.sdc
source $platform/setRC.tcl
source flow/scripts/route_layers.tcl
foreach corner $route_corners {
  read_spef -corner $corner $out/6_route_clock.spef
}
report_corners "shift, routed"
report_checks -path_delay min -group_path_count 5 -format end > $reports/route_shift_hold_before.rpt

global_route -start_incremental
set record [layout_record $block]
set_dont_use $route_dont_use
# The eg*_ready paths take their delay cells in the functional session, where SS setup bounds
# them; shift's 10 ns period would not.
set held [ready_nets]
set_dont_touch $held
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
unset_dont_touch $held
report_corners "shift, after hold repair"
report_checks -path_delay min -group_path_count 5 -format end > $reports/route_shift_hold_after.rpt

legalize $record
global_route -end_incremental
write_changed_nets $record $out/route_shift_nets.txt
write_db $out/6_route_shift.odb
