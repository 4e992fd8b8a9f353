set reports build/flow/tdr_top/reports
set sdc_file constraints/tdr_top.func.sdc
set top_layer M7
# The trunks alone are clock nets at this level, held to M6 and M7 (see the tree stage).
set clock_layers M6-M7
set guides build/flow/tdr_top/6_groute.guide
source flow/tdr_top/corners.tcl
source flow/tdr_slice/summary.tcl
read_db build/flow/tdr_top/5_cts.odb

source flow/scripts/global_route.tcl

write_db build/flow/tdr_top/6_groute_func.odb
