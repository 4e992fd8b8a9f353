# ROUTE MEND
# The last session on the routed top, on the extraction of the route ECO stage's database. It
# brings in the registers that set the clk_core skew at the early end and routes again the
# neighbourhood of every router marker that the route ECO stage left.
# Run 44 read 118.8 ps of clk_core skew in flat timing at SS, against 100 ps. The slices' registers
# arrived at 488.4 to 543.3 ps, the top's at 450.0 to 568.8 ps, and the twelve top registers before
# 480 ps were the crossbar scheduler's gnt_mask and xd_valid bits and the allocator's
# credit_batch_q bits: five on the register tree's west branch (clk_core_registers_0, 450.0 to
# 458.2 ps), placed beside slices 0 and 4, and seven near the leaf buffers of the central branch's
# far-flung leaves (452.7 to 472.6 ps on leaves that reach 519.8 ps). The tree stage balanced both
# branches on the global route's estimate. The spread repair of the route ECO stage changes whole
# clock gate groups only, and these registers have no gate.
# The same stage left 8 router markers after its marker round (the same 8 before and after), on
# nets that the round routed again alone: M2 shorts and an M3 spacing beside the session's repair
# buffers in the spine's densest rows, and cut spacing on single nets.
source flow/tdr_top/route_timing.tcl
source flow/scripts/route_markers.tcl
source eco/top_skew.tcl
read_db $out/6_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/tdr_top.func.sdc
source $platform/setRC.tcl
source flow/scripts/route_layers.tcl
foreach corner $route_corners {
  read_spef -corner $corner $out/6_route.spef
}
report_corners "mend, routed"

global_route -start_incremental
set record [layout_record $block]

# EARLY TOP REGISTERS
# Each top register that arrives more than early_reach before the top registers' mean at SS gets
# buffers at its clock pin, one at a time, until it arrives at least at the mean less
# early_target. Each buffer drives that pin alone, so no other register moves. Hold at its D and
# SI pins must stay at least hold_floor at every corner; SI is timed with the test controls
# freed, which stands for the shift mode's hold between chain neighbours (both modes clock the
# chain through the same tree). Where a buffer leaves less, a hold cell goes ahead of the pin
# with the least hold, if SS setup there keeps setup_floor; otherwise that buffer is taken out
# again and the register keeps the buffers it has (the first trial of run 45 left
# credit_batch_q[0] at 469.4 ps on one buffer, its hold 18 ps).
set early_reach 40.0
set early_target 20.0
set hold_floor 10.0
set setup_floor 10.0
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set hold_master [$db findMaster HB1xp67_ASAP7_75t_L]

proc register_arrival {inst} {
  sta::worst_slack_cmd max
  return [core_arrival [get_pins [$inst getName]/CLK]]
}

# The least hold slack at D and SI over the corners, and the pin that has it.
proc register_hold {inst} {
  set worst ""
  set worst_input ""
  foreach input {D SI} {
    set pin [get_pins -quiet [$inst getName]/$input]
    if {$pin eq ""} {
      continue
    }
    foreach corner $::route_corners {
      set slack [pin_slack $pin min $corner]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set worst_input $input
      }
    }
  }
  return [list $worst $worst_input]
}

proc add_hold_cell {block master register input name} {
  set data_pin [$register findITerm $input]
  set feed [$data_pin getNet]
  lassign [$register getLocation] x y
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $data_pin disconnect
  $data_pin connect $net
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  return $cell
}

proc remove_hold_cell {register input} {
  set data_pin [$register findITerm $input]
  set net [$data_pin getNet]
  set cell [[$net getFirstOutput] getInst]
  set feed [[$cell findITerm A] getNet]
  $data_pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $data_pin connect $feed
}

proc add_clock_buffer {block master register name} {
  set clock_pin [$register findITerm CLK]
  set feed [$clock_pin getNet]
  lassign [$register getLocation] x y
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  return $cell
}

proc remove_clock_buffer {register} {
  set clock_pin [$register findITerm CLK]
  set net [$clock_pin getNet]
  set cell [[$net getFirstOutput] getInst]
  set feed [[$cell findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $clock_pin connect $feed
}

lassign [core_spread] mean lowest highest
set channel [open $reports/route_mend_skew.rpt w]
puts $channel [format "top registers at SS before: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
                 $lowest $highest $mean [expr {$highest - $lowest}]]
set early {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[is_master $inst ICG*] || [[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [core_arrival $pin]
  if {$arrival < $mean - $early_reach} {
    lappend early [list $inst $arrival]
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set count 0
foreach entry $early {
  lassign $entry inst before
  set hold_before [lindex [register_hold $inst] 0]
  set buffers 0
  set hold_cells {}
  set arrival $before
  while {$arrival < $mean - $early_target && $buffers < 4} {
    add_clock_buffer $block $delay_master $inst route_mend_clock_delay_$count
    incr count
    incr buffers
    lassign [register_hold $inst] hold input
    if {$hold ne "" && $hold < $hold_floor} {
      add_hold_cell $block $hold_master $inst $input route_mend_hold_delay_$count
      set setup [pin_slack [get_pins [$inst getName]/$input] max ss]
      lassign [register_hold $inst] hold
      if {$hold < $hold_floor || ($setup ne "" && $setup < $setup_floor)} {
        remove_hold_cell $inst $input
        remove_clock_buffer $inst
        incr buffers -1
        set arrival [register_arrival $inst]
        break
      }
      lappend hold_cells $input
    }
    set arrival [register_arrival $inst]
  }
  set hold [lindex [register_hold $inst] 0]
  puts $channel [format "%s: %.1f to %.1f ps with %d buffers, hold cells at %s, hold at D and SI %.1f to %.1f ps" \
                   [$inst getName] $before $arrival $buffers [expr {$hold_cells eq {} ? "none" : $hold_cells}] \
                   $hold_before $hold]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
lassign [core_spread] mean lowest highest
puts $channel [format "top registers at SS after: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps\
                 (the changed nets without parasitics)" $lowest $highest $mean [expr {$highest - $lowest}]]
close $channel
puts [format "route_mend: %d early registers, top registers after %.1f to %.1f ps" [llength $early] $lowest $highest]
report_corners "mend, after the clock buffers"

legalize $record
global_route -end_incremental -congestion_report_file $reports/route_mend_congestion.rpt
write_changed_nets $record $out/route_mend_nets.txt
set changed [lmap name [read_names $out/route_mend_nets.txt] {$block findNet $name}]

# MARKER NEIGHBOURHOODS
# A marker's own nets, routed again alone, came back with the same marker, so each round also
# frees the signal and clock nets of every cell within reach of the marker, and the reach grows
# by round. Nets with a non-default rule (the trunks) and nets of more than 40 pins (scan
# enables, resets) keep their wires unless a marker names them.
proc neighbour_nets {block marker reach} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [dict get $marker box] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set margin [expr {round($reach * $dbu)}]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 - $margin || [$box xMin] > $x1 + $margin
        || [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}
          || [$net getNonDefaultRule] ne "NULL" || [llength [$net getITerms]] > 40} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# The router can stop with DRT-1231 on a pin whose net kept its wires (run 44, as in the route
# ECO stage); the named pins' nets then lose their wires and the route starts again, at most four
# times in all.
proc route_freed {block report log_prefix} {
  for {set attempt 1} {1} {incr attempt} {
    set route_log ${log_prefix}_$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {
      detailed_route -output_drc $report -verbose 1 -droute_end_iter 8
    } message]
    utl::teeFileEnd
    if {!$failed} {
      return $attempt
    }
    set channel [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0 || $attempt == 4} {
      error "route_mend: detailed route stopped in attempt $attempt: $message"
    }
    foreach {- name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route_mend: DRT-1231 names $name, which is no connected pin of the top"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "route_mend: DRT-1231 at $name, wires of [$net getName] removed, route starts again"
    }
  }
}

set rounds 2
if {[info exists ::env(ROUTE_MEND_ROUNDS)] && $::env(ROUTE_MEND_ROUNDS) ne ""} {
  set rounds $::env(ROUTE_MEND_ROUNDS)
}
set marker_report $reports/route_eco_changes_drc.rpt
foreach report [lsort -dictionary [glob -nocomplain $reports/route_eco_drc_*.rpt]] {
  set marker_report $report
}
set markers [router_markers $marker_report]
puts "route_mend: [llength $markers] router markers in $marker_report"
set channel [open $reports/route_mend.rpt w]
puts $channel "$marker_report: [llength $markers] markers"
set freed $changed
for {set round 1} {$round <= $rounds && ([llength $markers] > 0 || $round == 1)} {incr round} {
  set reach [expr {2.0 * $round}]
  set nets {}
  foreach net [concat $freed [marker_nets $block $markers $channel]] {
    dict set nets [$net getName] $net
  }
  foreach marker $markers {
    foreach net [neighbour_nets $block $marker $reach] {
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $channel "round $round: [dict size $nets] nets routed again, neighbours within $reach um"
  puts "route_mend: round $round: [dict size $nets] nets routed again, neighbours within $reach um"
  set route_start [clock seconds]
  set attempts [route_freed $block $reports/route_mend_drc_$round.rpt $reports/route_mend_$round]
  puts "route_mend: round $round took [expr {[clock seconds] - $route_start}] s in $attempts attempts"
  set markers [router_markers $reports/route_mend_drc_$round.rpt]
  puts $channel "round $round: [llength $markers] markers"
  puts "route_mend: round $round: [llength $markers] router markers"
  set freed {}
}
if {[llength $markers] > 0} {
  marker_nets $block $markers $channel
}
close $channel
puts "route_mend: [llength $markers] router markers left"

# CHECK BESIDE THE CLOCK BUFFERS
# See route_markers.tcl: the router's checker afresh, fixed wires included, beside the leaves and
# the buffers' nets.
set checked [route_checked $block $changed $reports/route_mend_check 2]
puts "route_mend: $checked markers beside the changed clock nets"

write_db $out/6_route_mend.odb
