set final build/eco/tdr_slice/8_final
source eco/corners.tcl
source flow/tdr_slice/summary.tcl
read_db $final.odb

# SHIFT MODE
# The ECO repairs in the functional mode. Shift is timed here on the same extraction.
set ::clock_tree_built 1
read_sdc constraints/tdr_slice.shift.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $final.spef
}
report_state shift "extracted"
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > ${final}_shift_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > ${final}_shift_hold_$corner.rpt
}
