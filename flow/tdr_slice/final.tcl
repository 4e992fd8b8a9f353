set final build/flow/tdr_slice/8_final
set sdc_file constraints/tdr_slice.func.sdc
source flow/tdr_slice/corners.tcl
source flow/tdr_slice/summary.tcl
read_db build/flow/tdr_slice/7_route_repair.odb

source flow/scripts/final.tcl

write_summary ${final}_clock.rpt {}
