set reports build/flow/tdr_slice/reports
set sdc_file constraints/tdr_slice.func.sdc
set top_layer M6
set guides build/flow/tdr_slice/7_groute.guide
# Run 23 ended at +3.8 ps of FF hold after extraction, and a slice's hold reads 4 to 6 ps worse in
# flat timing than alone.
set hold_margin 15
# The egress tree spreads over 80 ps at SS, and its hold at FF fell 12 ps from this estimate to
# extraction (run 25: -1.7 ps from eg_stop to flit_index). Its hold is repaired with 15 ps more
# uncertainty. Sign-off reads the SDC alone.
set hold_uncertainty {clk_egress 25}
source flow/tdr_slice/corners.tcl
source flow/tdr_slice/summary.tcl
read_db build/flow/tdr_slice/6_cts.odb

source flow/scripts/global_route.tcl

write_db build/flow/tdr_slice/7_groute.odb
