# CLOCK PIN SLEW AFTER THE MEND
# The last session on the routed top, on the extraction of the route mend stage's database.
# Sign-off holds every register's clock pin to 60 ps of slew at TT. The mend stage routed again the
# leaf clknet_1_0_0_clk_core_registers_2_out_regs after moving three of its registers onto clock
# buffers of their own, and run 45's sign-off read 98.8 ps at TT at u_xbar.u_sched.gnt_mask[17]/CLK,
# one of the leaf's far pins (2 of 5,277 pins). As in the clock session (route_clock.tcl), the pins
# over 57 ps (3 ps of margin), grouped with those of the same leaf within 20 um, get a buffer at the
# group's centroid on that leaf; the changed leaves are routed, with the router's checker run
# afresh beside them. The buffers are named after the leaf with the suffix _slew_N, since the
# clock session's _tt_N names are taken.
source flow/tdr_top/route_timing.tcl
source flow/scripts/route_markers.tcl
source flow/scripts/route_retry.tcl
read_db $out/6_route_mend.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/tdr_top.func.sdc
source $platform/setRC.tcl
source flow/scripts/route_layers.tcl
foreach corner $route_corners {
  read_spef -corner $corner $out/6_route_mend.spef
}
report_corners "slew, routed"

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
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend over [$iterm getNet] [list $iterm $slew]
  }
}
set channel [open $reports/route_slew.rpt w]
puts $channel [format "worst clock pin slew %.1f ps at TT, %d leaf nets with pins over %.1f ps" \
                 $worst [dict size $over] $clock_slew_limit]
puts [format "route_slew: worst clock pin slew %.1f ps at TT, %d leaf nets with pins over %.1f ps" \
        $worst [dict size $over] $clock_slew_limit]
set added 0
set moved {}
# Each leaf is the database net of its over-limit pins.
dict for {net pins} $over {
  incr added [split_far_pins $net $pins $group_reach $split_cell slew route_slew]
  foreach entry $pins {
    lappend moved [[lindex $entry 0] getInst]
  }
}

# Hold at the moved registers' D and SI pins at every corner, with the test controls freed (both
# modes clock the chain through the same tree), and their clock pins' slew, on the placement
# estimate of the new nets. Reported for the record; flat timing and sign-off judge.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach inst $moved {
  set worst_hold ""
  foreach input {D SI} {
    set pin [get_pins -quiet [$inst getName]/$input]
    if {$pin eq ""} {
      continue
    }
    foreach corner $route_corners {
      set slack [pin_slack $pin min $corner]
      if {$slack ne "" && ($worst_hold eq "" || $slack < $worst_hold)} {
        set worst_hold $slack
      }
    }
  }
  puts $channel [format "%s: on %s, hold at D and SI %s ps, clock pin slew %.1f ps at TT (estimate)" \
                   [$inst getName] [[[$inst findITerm CLK] getNet] getName] \
                   [expr {$worst_hold eq "" ? "untimed" : [format %.1f $worst_hold]}] \
                   [pin_slew [get_pins [$inst getName]/CLK] tt]]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corners "slew, after the split"

legalize $record
global_route -end_incremental
write_changed_nets $record $out/route_slew_nets.txt

# ROUTE
# The changed leaves lose their wires and are routed among the wires that stay; then the router's
# checker runs afresh beside them (route_markers.tcl).
if {$added} {
  set changed [lmap name [read_names $out/route_slew_nets.txt] {$block findNet $name}]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_start [clock seconds]
  set attempts [route_with_retries $block $reports/route_slew_drc.rpt $reports/route_slew route_slew]
  set markers [router_markers $reports/route_slew_drc.rpt]
  puts $channel "route of $added buffers' leaves: [llength $markers] router markers, [expr {[clock seconds] - $route_start}] s in $attempts attempts"
  puts "route_slew: the route of $added buffers' leaves took [expr {[clock seconds] - $route_start}] s in $attempts attempts, [llength $markers] router markers"
  set checked [route_checked $block $changed $reports/route_slew_check 2]
  puts $channel "$checked markers beside the changed nets in the fresh check"
  puts "route_slew: $checked markers beside the changed nets"
} else {
  puts $channel "no pin over the limit; nothing changed"
}
close $channel
write_db $out/6_route_slew.odb
