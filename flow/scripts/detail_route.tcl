source flow/scripts/route_layers.tcl
read_guides $guides

# DETAILED ROUTE
# ROUTE_END_ITERATION is the last iteration the router runs (0 stops after the first) and keeps
# what it has, with the remaining violations in the report. The top's first pass uses it to reach
# a layout for sign-off while its spine is still too crowded to route clean in a working day.
set route_options {}
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  lappend route_options -droute_end_iter $::env(ROUTE_END_ITERATION)
}
set route_start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$route_options
puts "route: detailed route took [expr {[clock seconds] - $route_start}] s"
