# TOP ECO, ROUTE
# Reads the placed database that eco/tdr_top.tcl writes after the repair (or, the second time,
# the one that eco/tdr_top_repair.tcl writes), routes, fills, writes the final views and times
# them. The router threads are pinned at eight.
set out build/eco/tdr_top
set reports $out/reports
# ECO_FINAL names the final files without their suffix: 7_first after the first route, 7_final
# after the route of the repair's changes.
set final [expr {[info exists ::env(ECO_FINAL)] ? $::env(ECO_FINAL) : "$out/7_first"}]
set views $out/slice
set sdc_file constraints/tdr_top.func.sdc
set top_layer M7
# The trunks alone are clock nets at this level, held to M6 and M7 (see the top's tree stage).
set clock_layers M6-M7

source eco/corners.tcl
foreach {corner view} {ss slow ff fast} {
  read_liberty -corner $corner $views/tdr_slice_$view.lib
}
source flow/tdr_slice/summary.tcl
source eco/common.tcl
source flow/scripts/route_markers.tcl
# ECO_PLACED names the database to route: the ECO's placed database, or the repair's.
set placed [expr {[info exists ::env(ECO_PLACED)] ? $::env(ECO_PLACED) : "$out/6_placed.odb"}]
read_db $placed
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
source flow/scripts/route_layers.tcl

# DETAILED ROUTE
# Markers the router leaves are taken by the route ECO rounds of the top's flow.
# The router can stop with DRT-1231 on a pin whose net kept the first closure's wires: run 36
# stopped in its second optimization iteration on the SE pin of a register that the ECO did not
# touch, although pin access had found an access point for every pin. The session then removes
# the wires of the nets at the pins the router names, writes the placed database again and exits
# with status 3, and make starts this script once more; any other error stops the ECO.
set route_start [clock seconds]
set_thread_count 8
set route_log $reports/route_session_[file tail $final].log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $reports/route_drc_[file tail $final].rpt -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    error "eco: detailed route stopped: $message"
  }
  set channel [open $reports/route_restarts_[file tail $final].rpt a]
  foreach {- pin} $pins {
    # The router prints the database's name, whose brackets carry backslashes.
    set name $pin
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $channel
      error "eco: DRT-1231 names $name, which is no connected pin of the top"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $channel "DRT-1231 at $name: wires of [$net getName] removed"
    puts "eco: DRT-1231 at $name: wires of [$net getName] removed, route starts again"
  }
  close $channel
  write_db $placed
  exit 3
}
set left [route_marked $block $reports/route_drc_[file tail $final].rpt $reports/route_eco_[file tail $final]]
set_thread_count 4
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s, $left router markers left"
# ANTENNAS
# The kit's technology LEF states no antenna rules, so this reports nothing to repair.
check_antennas

# FILL
set fillers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^FILLER(xp5)?_ASAP7_75t_} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v
file copy -force $sdc_file $final.sdc

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $final.spef
}
report_state final "extracted"
report_electrical "final"
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > ${final}_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
    > ${final}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${final}_electrical.rpt
