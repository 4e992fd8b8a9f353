# ELECTRICAL REPAIR ON THE ROUTED SLICE
# The global route stage repairs slew and capacitance on the global router's estimate with 10% of
# margin, and sign-off judges the extraction. Run 33, the slice flow rebuilt from the committed
# files on a new machine, routed differently from run 27 and ended with 14 scan flop SE pins over
# the 320 ps slew limit at FF (worst 334.5 ps at u_cand_store.grant_number[2]$_DFF_P_/SE). Their
# scan_en nets are each a BUFx24 driving about 80 SE pins over 18 um, routed on M2: 22 ps of slew
# at the driver and 332 ps at the far pins, from the wire's resistance into about 100 fF of pins.
# A larger driver does not mend that. So the routed slice is timed on its extraction (made in a
# session of its own, since extraction drops the router's patches from the database it runs on),
# the far pins get a buffer of their own, and the changed nets are routed again among the wires
# that stay. A slice with no pin near the limit goes on unchanged.
set out build/flow/tdr_slice
set reports $out/reports
set sdc_file constraints/tdr_slice.func.sdc
set top_layer M6
source flow/tdr_slice/corners.tcl
read_db $out/7_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
source eco/common.tcl
source flow/scripts/route_layers.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $out/7_route.spef
}

# The test controls are held constant in the functional mode, so the case analysis is lifted
# while the slews are read. A net with a load pin over 280 ps at SS or FF (the limit less 40 ps)
# has all its load pins grouped within 20 um, and each group moves to a BUFx12 at its centroid, so
# that the net's long wire drives only buffer pins and each group's pins sit on a short wire.
# Two weaker tries came first, on run 33's route: repair_design read no extraction for the nets
# (EST-0027, wire load models), buffered 17 other nets and left the 14 pins as they were; moving
# only the pins over 280 ps left the rest of a 100 um test_mode net (net3551, 22 fF of wire, 58 fF
# in all, 24 ps at its driver) on the wire, and 12 pins read up to 327 ps once it was routed again.
unset_case_analysis [get_ports {scan_en test_mode}]
report_electrical "routed, extracted"
set slew_limit 280.0
set group_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set split_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set over {}
set worst 0.0
foreach net [get_nets *] {
  set entries {}
  set net_worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [pin_slew $pin {ss ff}]
    set net_worst [expr {max($net_worst, $slew)}]
    lappend entries [list [sta::sta_to_db_pin $pin] $slew]
  }
  set worst [expr {max($worst, $net_worst)}]
  if {$net_worst > $slew_limit} {
    dict set over [get_full_name $net] $entries
  }
}
puts [format "route_repair: worst load pin slew %.1f ps, %d nets with pins over %.1f ps" \
        $worst [dict size $over] $slew_limit]

if {[dict size $over]} {
  global_route -start_incremental
  set record [layout_record $block]
  set added 0
  dict for {name pins} $over {
    incr added [split_far_pins [sta::sta_to_db_net [get_nets $name]] $pins $group_reach $split_cell slew route_repair]
  }
  legalize $record
  global_route -end_incremental
  write_changed_nets $record $out/route_repair_nets.txt
  foreach name [read_names $out/route_repair_nets.txt] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_start [clock seconds]
  detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
  puts "route_repair: the route of $added buffers' nets took [expr {[clock seconds] - $route_start}] s"
} else {
  file copy -force $reports/route_drc.rpt $reports/route_repair_drc.rpt
}
write_db $out/7_route_repair.odb
