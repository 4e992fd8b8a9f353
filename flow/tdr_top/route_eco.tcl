# ROUTE ECO
# The last repair session on the routed top, in the functional mode, then the route of every
# change together with the router's own last violations. The clock session (route_clock.tcl) has
# mended and routed the register tree's leaves, and the shift session (route_shift.tcl) has placed
# its hold cells; this one times the functional mode on the extraction after the clock session,
# mends what the earlier stages' estimates left (the eg*_ready hold behind the routed egress
# trunk, slew on nets that routed longer than their estimate, hold at TT), checks setup after all
# of it, and routes the changed nets and the nets that the router's markers name, among the wires
# that stay.
source flow/tdr_top/route_timing.tcl
source flow/scripts/route_markers.tcl
read_db $out/6_route_shift.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/tdr_top.func.sdc
source $platform/setRC.tcl
source flow/scripts/route_layers.tcl

# PARASITICS
# The extraction of the routed top, without the nets that the shift session changed, which are
# then timed without wire, as the nets that this session adds are. (A placement estimate for them,
# made before the extraction was read, stopped repair_design with EST-0104, inconsistent
# parasitics state, in the first trial.)
set shift_nets [read_names $out/route_shift_nets.txt]
spef_without $out/6_route_clock.spef $shift_nets $out/6_route_func.spef
foreach corner $route_corners {
  read_spef -corner $corner $out/6_route_func.spef
}
report_corners "func, routed"
report_electrical "func, routed"
report_checks -path_delay min -group_path_count 5 -format end > $reports/route_func_hold_before.rpt

set record [layout_record $block]
set_dont_use $route_dont_use

# CLK_CORE SPREAD
# The top's own register spread set run 34's skew (eco/top_skew.tcl gives the figures). The
# groups at its ends are brought in ahead of the hold repair, so that hold is repaired on the tree
# as it will be routed. The Vt swaps come before the incremental global route starts, so that the
# swapped cells' nets keep their guides and wires (run 37 routed them again, beside the trunk).
source eco/top_skew.tcl
set spread_nets [repair_core_spread $block $skew_reach $reports/route_core_spread.rpt {global_route -start_incremental}]

# EGRESS READY HOLD
# See route_timing.tcl. Counted in this mode, where SS setup bounds the cells; the shift session
# left these paths alone.
set ready_added [add_ready_delays func]

# SLEW, CAPACITANCE AND FANOUT
# On the extraction, with margins for the nets that the repair adds and the router has not
# routed yet. The test controls are freed while they are repaired, as at global route.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_electrical "func, after slew repair"

# HOLD AND SETUP
# Hold at the three corners with the delay cells and 5 ps of margin, then setup, which must hold
# after every cell that both sessions added. The setup repair keeps the buffers it finds.
set held [ready_nets]
set_dont_touch $held
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
unset_dont_touch $held
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal
}
report_corners "func, after repair"
report_electrical "func, after repair"
report_checks -path_delay min -group_path_count 5 -format end > $reports/route_func_hold_after.rpt

legalize $record
global_route -end_incremental -congestion_report_file $reports/route_eco_congestion.rpt
write_changed_nets $record $out/route_func_nets.txt

# CAUSES THAT A REROUTE ALONE DOES NOT REMOVE
# Two classes of run 30's last markers come from shapes that no route of the named nets avoids.
# - Rect Only on M4 and M5 at the clock trunk nets' vias: their rule widened them on every layer,
#   though only M6 and M7 are their layers, and the widened M4 and M5 pieces around each via are
#   no rectangle. Each such net takes the same width and spacing on M6 and M7 only.
# - Short and spacing on M5 to a VSS or VDD strap: the spine's M5 straps start 0.1 um above the
#   slices' edges, and where one stands within a track of a slice pin on M5, the only way out of
#   the pin runs into the strap's end. The strap's end is cut back past its first via stack, to
#   the next, so that the pin's wire can turn before it.
proc via_cut {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      return [[$shape getTechLayer] getName]
    }
  }
  return ""
}

# The strap under the marker, its end nearest the marker, and the via stacks and the M4 patches
# of that end. The stack pitch is the rails' (0.54 um), so the strap then starts at its second
# stack. Only the stack's vias from M2 to M6 go; the M8 and M9 grid above stays.
proc cut_strap_end {net box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach swire [$net getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M5"
          || [$strap xMax] < $x0 || [$strap xMin] > $x1 || [$strap yMax] < $y0 || [$strap yMin] > $y1} {
        continue
      }
      set bottom [expr {abs(($y0 + $y1) / 2 - [$strap yMin]) < abs(($y0 + $y1) / 2 - [$strap yMax])}]
      set stacks {}
      foreach via [$swire getWires] {
        if {[$via isVia] && [via_cut $via] in {V2 V3 V4 V5} && [$via xMax] > [$strap xMin] && [$via xMin] < [$strap xMax]
            && [$via yMax] > [$strap yMin] && [$via yMin] < [$strap yMax]} {
          lappend stacks [list [expr {$bottom ? [$via yMin] : -[$via yMax]}] $via]
        }
      }
      set stacks [lsort -integer -index 0 $stacks]
      set first [lindex $stacks 0 0]
      set next ""
      set removed {}
      foreach stack $stacks {
        lassign $stack key via
        if {$key - $first < 300} {
          lappend removed $via
        } elseif {$next eq ""} {
          set next [expr {abs($key)}]
        }
      }
      if {$next eq ""} {
        error "route_eco: the [$net getName] strap at [$strap xMin] has a single via stack"
      }
      foreach patch [$swire getWires] {
        if {[$patch isVia] || [[$patch getTechLayer] getName] ne "M4" || [$patch getWireShapeType] ne "DRCFILL"
            || [$patch xMax] < [$strap xMin] - 100 || [$patch xMin] > [$strap xMax] + 100} {
          continue
        }
        if {$bottom ? ([$patch yMin] >= [$strap yMin] - 50 && [$patch yMax] < $next)
                    : ([$patch yMax] <= [$strap yMax] + 50 && [$patch yMin] > $next)} {
          lappend removed $patch
        }
      }
      set layer [$strap getTechLayer]
      set type [$strap getWireShapeType]
      set left [$strap xMin]
      set right [$strap xMax]
      set y_low [expr {$bottom ? $next : [$strap yMin]}]
      set y_high [expr {$bottom ? [$strap yMax] : $next}]
      foreach shape [concat $removed [list $strap]] {
        odb::dbSBox_destroy $shape
      }
      odb::dbSBox_create $swire $layer $left $y_low $right $y_high $type
      puts "route_eco: [$net getName] M5 strap at x [expr {$left / double($dbu)}] now from [expr {$y_low / double($dbu)}] to [expr {$y_high / double($dbu)}] um, [llength $removed] end shapes removed"
      return
    }
  }
  puts "route_eco: no [$net getName] M5 strap under the marker at $box"
}

# STRAP ENDS BESIDE SLICE PINS
# Every strap end that stands within the M5 spacing of a slice pin on M5, in x, and within 0.5 um
# of it in y, is cut back before the route, not only those that a marker names: in run 31 the
# round that routed the named nets again ran two other nets into strap ends that stood 4 nm from
# their pins (u_xbar.xs_data[531] and [895]), and all 16 strap ends that markers named in run 31
# stood 4 nm beside or over a pin.
proc slice_m5_pins {block layer} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set on_layer 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} {
            set on_layer 1
          }
        }
      }
      if {$on_layer} {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pins
}
proc ends_beside_pins {block layer pins} {
  set dbu [$block getDbUnitsPerMicron]
  set spacing [$layer getSpacing]
  set reach [expr {round(0.5 * $dbu)}]
  set ends {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach strap [$swire getWires] {
        if {[$strap isVia] || [$strap getTechLayer] ne $layer} {
          continue
        }
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {max($x0 - [$strap xMax], [$strap xMin] - $x1) >= $spacing} {
            continue
          }
          if {abs([$strap yMin] - $y1) <= $reach} {
            set y [$strap yMin]
          } elseif {abs($y0 - [$strap yMax]) <= $reach} {
            set y [$strap yMax]
          } else {
            continue
          }
          dict set ends "$name [$strap xMin] $y" [list $net [lmap value [list [$strap xMin] $y [$strap xMax] $y] {expr {$value / double($dbu)}}]]
        }
      }
    }
  }
  return [dict values $ends]
}

# The markers' causes, for the route stage's markers and for each later round's.
proc mend_causes {markers} {
  global block tech
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  foreach marker $markers {
    set type [dict get $marker type]
    set nets {}
    foreach source [dict get $marker sources] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend nets [$block findNet $name]
      }
    }
    if {$type eq "Rect Only"} {
      foreach net $nets {
        if {$net eq "NULL" || $trunk_rule eq "NULL" || [$net getNonDefaultRule] ne $trunk_rule} {
          continue
        }
        set upper_rule [$block findNonDefaultRule clock_trunk_upper]
        if {$upper_rule eq "NULL"} {
          set widths {}
          set spacings {}
          foreach name {M6 M7} {
            set rule [$trunk_rule getLayerRule [$tech findLayer $name]]
            lappend widths $name [expr {[$rule getWidth] / 1000.0}]
            lappend spacings $name [expr {[$rule getSpacing] / 1000.0}]
          }
          create_ndr -name clock_trunk_upper -width $widths -spacing $spacings
          set upper_rule [$block findNonDefaultRule clock_trunk_upper]
        }
        $net setNonDefaultRule $upper_rule
        puts "route_eco: [$net getName] takes clock_trunk_upper"
      }
    } elseif {$type in {Short {Metal Spacing}} && [dict get $marker layer] eq "M5"} {
      foreach net $nets {
        if {$net ne "NULL" && [$net getName] in {VDD VSS}} {
          cut_strap_end $net [dict get $marker box]
        }
      }
    }
  }
}

set m5 [$tech findLayer M5]
set strap_ends [ends_beside_pins $block $m5 [slice_m5_pins $block $m5]]
puts "route_eco: [llength $strap_ends] strap ends beside slice pins on M5"
foreach end $strap_ends {
  cut_strap_end {*}$end
}
set markers [router_markers $reports/route_clock_drc.rpt]
mend_causes $markers

# ROUTE
# The changed nets of both sessions and the nets that the clock session's markers name lose their
# wires and are routed again among the wires that stay, within the guides in the database (the
# incremental global routes of both sessions gave the changed nets theirs). Then up to
# ROUTE_ECO_ROUNDS rounds (make gives 1) on the nets that the markers left by then name, each
# round's causes mended first. Each route's first iteration visits the whole die, about 15
# minutes on twelve threads (run 30).
set channel [open $reports/route_eco_nets.rpt w]
set nets {}
foreach name [concat $shift_nets [read_names $out/route_func_nets.txt]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
puts $channel "changed nets: [dict size $nets]"
foreach net [marker_nets $block $markers $channel] {
  dict set nets [$net getName] $net
}
close $channel
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_eco: [dict size $nets] nets routed again"
# The router can stop with DRT-1231 on a pin whose net kept its wires, although pin access found
# an access point for every pin: run 44 stopped in its second optimization iteration on
# u_xbar.gen_source[3].flit[29]/SE, as the ECO's route did on another scan enable pin. The
# named pins' nets then lose their wires as well and the route starts again, at most four times
# in all. The router writes nothing to the database before it ends, so a new start sees the
# wires as they were.
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  set route_log $reports/route_eco_changes_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {
    detailed_route -output_drc $reports/route_eco_changes_drc.rpt -verbose 1 -droute_end_iter 8
  } message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set channel [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {[llength $pins] == 0 || $attempt == 4} {
    error "route_eco: detailed route stopped in attempt $attempt: $message"
  }
  foreach {- name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_eco: DRT-1231 names $name, which is no connected pin of the top"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route_eco: DRT-1231 at $name, wires of [$net getName] removed, route starts again"
  }
}
puts "route_eco: the route of the changes took [expr {[clock seconds] - $route_start}] s in $attempt attempts"

set rounds 1
if {[info exists ::env(ROUTE_ECO_ROUNDS)] && $::env(ROUTE_ECO_ROUNDS) ne ""} {
  set rounds $::env(ROUTE_ECO_ROUNDS)
}
set left [route_marked $block $reports/route_eco_changes_drc.rpt $reports/route_eco $rounds mend_causes]
puts "route_eco: $left router markers left"

# CHECK BESIDE THE SPREAD REPAIR
# See route_markers.tcl. Run 37's two sign-off markers lay between the trunk and the nets of the
# spread repair's cells.
set checked [route_checked $block $spread_nets $reports/route_spread 2 mend_causes]
puts "route_eco: $checked markers beside the spread repair's nets"

write_db $out/6_route.odb
