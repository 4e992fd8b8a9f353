set final build/flow/tdr_top/7_final
set sdc_file constraints/tdr_top.func.sdc
source flow/tdr_top/corners.tcl
source flow/tdr_slice/summary.tcl
read_db build/flow/tdr_top/6_route_trunk.odb

source flow/scripts/final.tcl
