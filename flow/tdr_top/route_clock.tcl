# CLOCK PIN SLEW ON THE ROUTED TOP
# The first of three sessions on the routed top. Sign-off holds every register's clock pin to 60 ps
# of slew at TT. The tree stage built the register tree on the global route's estimate, and on the
# extraction of run 31 three pins read more (u_alloc.credit_batch_q[5] and [4] at 75.8 ps and
# u_xbar.u_sched.gnt_mask[4] at 60.2 ps), each a far pin of a leaf net that the tree builder spread
# over the allocator. The slew there comes from the leaf wire, not from its driver: a BUFx12 taken to
# BUFx24 brought credit_batch_q[5] only to 73.0 ps (run 32's first trial). So the pins over 57 ps
# (3 ps of margin), grouped with those of the same leaf within 20 um, get a buffer at the group's
# centroid on that leaf.
# The changed leaves are routed and the top extracted again before any repair, since the repair
# sessions time the paths into and out of these registers: in run 32, where they were changed in
# the functional session and routed after it, the session timed the new buffer's input without
# the leaf wire to it, and a register moved onto such a buffer missed hold by 11.3 ps at SS once
# extracted (u_alloc.gen_queue[4].gen_token_slice.u_queue.in_ready).
source flow/tdr_top/route_timing.tcl
read_db $out/6_route_drt.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/tdr_top.func.sdc
source $platform/setRC.tcl
source flow/scripts/route_layers.tcl
foreach corner $route_corners {
  read_spef -corner $corner $out/6_route_drt.spef
}
report_corners "clock, routed"

global_route -start_incremental
set record [layout_record $block]

set clock_slew_limit 57.0
set group_reach [expr {20 * $dbu}]
set split_cell [$db findMaster BUFx4_ASAP7_75t_SL]
set over {}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin tt]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_slew_limit} {
    dict lappend over [get_full_name [get_nets -of_objects $pin]] [list [sta::sta_to_db_pin $pin] $slew]
  }
}
puts [format "route_clock: worst clock pin slew %.1f ps at TT, %d leaf nets with pins over %.1f ps" \
        $worst [dict size $over] $clock_slew_limit]
set added 0
dict for {name pins} $over {
  incr added [split_far_pins [sta::sta_to_db_net [get_nets $name]] $pins $group_reach $split_cell tt route_clock]
}

legalize $record
global_route -end_incremental
write_changed_nets $record $out/route_clock_nets.txt

# ROUTE
# The changed leaves lose their wires and are routed among the wires that stay. The report lists
# every marker left on the die, the route stage's among them, for the route ECO stage.
if {$added} {
  foreach name [read_names $out/route_clock_nets.txt] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_start [clock seconds]
  detailed_route -output_drc $reports/route_clock_drc.rpt -verbose 1 -droute_end_iter 8
  puts "route_clock: the route of $added buffers' leaves took [expr {[clock seconds] - $route_start}] s"
} else {
  file copy -force $reports/route_drc.rpt $reports/route_clock_drc.rpt
}
write_db $out/6_route_clock.odb
