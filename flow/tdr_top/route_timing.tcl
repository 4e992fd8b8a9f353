# ROUTED TIMING
# Shared by the three sessions on the routed top: the clock session (route_clock.tcl), then shift
# hold (route_shift.tcl), then the functional repair and route (route_eco.tcl). The repair
# sessions each read one mode's SDC alone, since the functional SDC's false hold path from the
# reset ports would hide the shift paths that it repairs. The routed top is timed on its
# extraction from a session of its own (flow/scripts/extract.tcl), at the three corners that
# sign-off judges: hold and clock slew at TT as well as SS and FF (run 31: clock pins at 75.8 ps
# at TT against sign-off's 60 ps, and a reset port into a clock gate enable 9.5 ps short of hold
# at TT in shift, where the earlier stages repaired at SS and FF only).
set out build/flow/tdr_top
set reports $out/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set views $out/slice
set top_layer M7
set clock_layers M6-M7
set route_corners {ss tt ff}

source $platform/liberty_suppressions.tcl
define_corners {*}$route_corners
set kit_libs {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
              SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach {corner process view} {ss SS slow tt TT typical ff FF fast} {
  foreach vt {LVT SLVT RVT} {
    foreach pattern $kit_libs {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $process]
    }
  }
  read_liberty -corner $corner $views/tdr_slice_$view.lib
}
source eco/common.tcl

proc report_corners {stage} {
  foreach corner $::route_corners {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# SPEF WITHOUT SOME NETS
# The nets that an earlier session changed keep their old parasitics in the extraction, with pins
# they no longer have. Their sections are left out of a copy, so that those nets keep the
# placement estimate made before the copy is read. Names are compared without their escapes,
# which the database and the SPEF write differently.
proc spef_without {path nets copy} {
  set left {}
  foreach net $nets {
    dict set left [string map {\\ {}} $net] 1
  }
  set in [open $path]
  set out [open $copy w]
  set indices {}
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [dict exists $left [string map {\\ {}} $name]]} {
      dict set indices $index 1
    }
    if {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
      set skip [dict exists $indices $index]
      incr dropped $skip
    }
    if {!$skip} {
      puts $out $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $in
  close $out
  puts "route_timing: [llength $nets] changed nets, $dropped of them left out of the extraction"
}

proc pin_slack {pin side corner} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $side -scenes $corner] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# EGRESS READY HOLD
# The tree stage counted the delay cells on each eg*_ready port net on the global route's
# estimate of the egress trunk. The extraction takes the trunk's triple-width M6 and M7 at the
# resistance of a minimum-width wire (run 31: 1,670 ohm over 140.5 um on
# clk_egress_repeater_1_out, 11.9 ohm/um), so the far columns' slice pins are clocked later than
# that estimate (slice 0: 173.1 ps at FF against 118.6 ps), and their eg_ready inputs miss hold.
# More cells go between the port buffer and the chain, as many as the worse of FF and TT hold
# asks for with 10 ps of margin and SS setup can give with 5 ps, counted again from the slacks
# after each round. repair_timing -hold leaves these paths (RSZ-0064, runs 19 and 20), so the
# cells are made in odb, as at the tree stage.
proc add_ready_cell {block master buffer name} {
  lassign [$buffer getLocation] x y
  set output [[$buffer findITerm Y] getNet]
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $net
    }
  }
  [$cell findITerm A] connect $output
  [$cell findITerm Y] connect $net
  return $cell
}
proc remove_ready_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set net [[$cell findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[$load getInst] ne $cell} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}
proc ready_slacks {pin} {
  return [list [expr {min([pin_slack $pin min ff], [pin_slack $pin min tt])}] [pin_slack $pin max ss]]
}
# HB2xp67 first, counted from the slacks in up to three rounds; then single HB1xp67 cells, the
# finer step, each kept only if SS setup keeps its margin.
proc add_ready_delays {tag} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ready_cell [$db findMaster HB2xp67_ASAP7_75t_L]
  set fine_cell [$db findMaster HB1xp67_ASAP7_75t_L]
  set ready_hold_margin 10.0
  set ready_setup_margin 5.0
  set ready_added {}
  foreach n {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_slice$n/eg_ready]
    set buffer ""
    foreach iterm [[[$block findBTerm eg${n}_ready] getNet] getITerms] {
      set buffer [$iterm getInst]
    }
    # The first cell is the port buffer, or a delay cell that an earlier hold repair put ahead of
    # it (run 34: HB4xp67 at eg1_ready and eg2_ready from the global route stage).
    if {$buffer eq "" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      error "route_timing: eg${n}_ready has no port buffer"
    }
    set count 0
    set per_ff 15.0
    set per_ss 45.0
    for {set round 1} {$round <= 3} {incr round} {
      lassign [ready_slacks $pin] hold setup
      set add [expr {max(0, int(ceil(($ready_hold_margin - $hold) / $per_ff)))}]
      set add [expr {min($add, int(floor(($setup - $ready_setup_margin) / $per_ss)))}]
      puts [format "route_timing: eg%d_ready round %d: hold %.1f ps (FF and TT), setup %.1f ps (SS), %d cells more" \
              $n $round $hold $setup [expr {max(0, $add)}]]
      if {$add <= 0} {
        break
      }
      for {set i 0} {$i < $add} {incr i} {
        lappend ready_added [add_ready_cell $block $ready_cell $buffer eg${n}_ready_${tag}_delay_$count]
        incr count
      }
      lassign [ready_slacks $pin] after_hold after_setup
      set per_ff [expr {max(5.0, ($after_hold - $hold) / $add)}]
      set per_ss [expr {max(15.0, ($setup - $after_setup) / $add)}]
    }
    for {set fine 0} {$fine < 2} {incr fine} {
      lassign [ready_slacks $pin] hold setup
      if {$hold >= $ready_hold_margin} {
        break
      }
      set cell [add_ready_cell $block $fine_cell $buffer eg${n}_ready_${tag}_delay_$count]
      lassign [ready_slacks $pin] after_hold after_setup
      if {$after_setup < $ready_setup_margin} {
        remove_ready_cell $cell
        puts [format "route_timing: eg%d_ready: a HB1xp67 would leave %.1f ps of setup; not added" $n $after_setup]
        break
      }
      lappend ready_added $cell
      incr count
      puts [format "route_timing: eg%d_ready: a HB1xp67 more, hold %.1f ps, setup %.1f ps" $n $after_hold $after_setup]
    }
  }
  puts "route_timing: [llength $ready_added] eg_ready delay cells added"
  return $ready_added
}

# The nets from each eg*_ready port through its buffer and delay cells to the slice pin. The
# hold repair stopped on the port buffer's output (RSZ-3009, insert_buffer failed, first trial of
# the shift session), so these nets are held out of it while it runs; the cells above mend them.
proc ready_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach n {0 1 2 3 4 5 6 7} {
    set net [[$block findBTerm eg${n}_ready] getNet]
    while {$net ne "NULL"} {
      lappend nets [$net getName]
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  return [get_nets $nets]
}

set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set route_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]
