# CONSTRAINTS WITH THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now, so the
# SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

report_state cts "before repair"

# TIMING REPAIR
# LVT first. SLVT is freed only for the setup paths that LVT leaves failing, and barred again
# before hold repair, which must not spend the SLVT share on delay buffers. The 10 ps hold
# margin covers a slice's hold being worse in flat timing than alone. The kit's delay cells
# give a hold buffer three to four times the delay of a BUFx2, so they are freed for hold
# repair, although their names match the barred weak drives.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set repair_start [clock seconds]
repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_crit_vt_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}]
  repair_timing -setup -setup_margin 5
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 10
  set_dont_use $hold_cells
}
set repair_seconds [expr {[clock seconds] - $repair_start}]
