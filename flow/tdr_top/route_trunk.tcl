# ROUTED WIRES AS SIGN-OFF READS THEM
# The last session on the routed top, on the clock pin slew stage's database; no timing is read,
# since it changes only wires.
# The tree stage gives the clock trunk nets a rule of three times the minimum width on M6 and M7
# (0.096 um) and twice the minimum spacing (0.064 um), while the technology LEF's spacing table on
# M6 and M7 asks 0.072 um beside any wire wider than 0.032 um. In run 47, signal wires that the
# route mend stage routed again beside the trunks stand 0.064 um from them, and sign-off's routing
# check counts each (M6 Metal Spacing, as run 37's two markers). The router and its checker on the
# flow's database do not see these, with the rule's spacing raised to 0.072 um as well, since
# they take a wire of the rule as the rule's shape; they do once each wide segment is a shape of
# its own, read back from a DEF of the nets alone with a RECT of the rule's width over it, which
# is how sign-off reads them.
# The same check shows M3 Min Width and end-of-line markers on single nets, repair nets of the
# route ECO stage among them. Sign-off's routing check left those of run 47 out, and in run 48
# the nets of the first round's single-net markers came back from their route with the same
# markers (net17806, net13496), so single-net markers are listed and their nets not routed again.
# So the session writes the nets' wires as a DEF with those RECTs (flow/scripts/nets_def.py),
# removes every wire and reads them back, raises the rule's spacing to the LEF's, and checks the
# whole die afresh in pieces of at most 40 by 40 um (the checker's memory, see route_markers.tcl).
# A marker between two nets counts, also within 0.05 um of an edge of its piece or of the
# checker's tiles, where a check over a box cuts wires (run 48 left out one there that sign-off
# counts). The nets that the counted markers name, other than the trunks, are routed again among
# the wires read back, and the pieces around them checked again, for up to two rounds.
set out build/flow/tdr_top
set reports $out/reports
set top_layer M7
set clock_layers M6-M7
source flow/scripts/route_markers.tcl
source flow/scripts/route_retry.tcl
read_db $out/6_route_slew.odb
source flow/scripts/route_layers.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set channel [open $reports/route_trunk.rpt w]

# The round trip through a DEF of the nets.
write_def $out/route_trunk_in.def
set default_widths {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend default_widths [$layer getName]=[$layer getWidth]
  }
}
exec python3 flow/scripts/nets_def.py $out/route_trunk_in.def $out/route_trunk_nets.def {*}$default_widths >@ stdout
set routed_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_before
    odb::dbWire_destroy [$net getWire]
  }
}
read_def -floorplan_initialize $out/route_trunk_nets.def
set routed_after [llength [lsearch -all -not [lmap net [$block getNets] {$net getWire}] NULL]]
if {$routed_after != $routed_before} {
  error "route_trunk: $routed_after of $routed_before routed nets were read back"
}
file delete $out/route_trunk_in.def
puts $channel "$routed_after routed nets read back from their DEF"
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
# Only the rules that nets use; a layer that the rule gives no spacing (0) keeps the LEF's own rules.
set rules {}
foreach net $trunk_nets {
  dict set rules [$net getNonDefaultRule] 1
}
foreach rule [dict keys $rules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
      continue
    }
    set width [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    if {$spacing == 0} {
      continue
    }
    set asked [$layer getSpacing $width 0]
    if {$spacing < $asked} {
      $layer_rule setSpacing $asked
    }
    puts $channel [format "rule %s on %s: width %.3f um, spacing %.3f um, the LEF's table asks %.3f um" \
                     [$rule getName] [$layer getName] [expr {double($width) / $dbu}] \
                     [expr {double($spacing) / $dbu}] [expr {double($asked) / $dbu}]]
  }
}
puts $channel "[llength $trunk_nets] nets with a non-default rule: [lsort [lmap net $trunk_nets {$net getName}]]"

# The pieces over the whole die.
set side [expr {40 * $dbu}]
set die [$block getDieArea]
proc cut_pieces {boxes side} {
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x $x0} {$x < $x1} {incr x $side} {
      for {set y $y0} {$y < $y1} {incr y $side} {
        lappend pieces [list $x $y [expr {min($x + $side, $x1)}] [expr {min($y + $side, $y1)}]]
      }
    }
  }
  return $pieces
}
set pieces [cut_pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] $side]
puts $channel "[llength $pieces] pieces of at most 40 by 40 um"

proc near_edge {value edges band} {
  foreach edge $edges {
    if {abs($value - $edge) <= $band} {
      return 1
    }
  }
  return 0
}

# Checks every piece and writes the counted markers to REPORT in the router's form.
# The checker works in tiles of seven global route cells, and its markers depend on the cells' size:
# with the route's cells of 0.57 um it reports neither kind of run 47's markers, with cells of
# 17/7 um (tiles of about 17 um, as sign-off checks) it reports both. The check sets those cells
# and gives the route's back afterwards, which the guides need.
proc check_pieces {block pieces report} {
  set dbu [$block getDbUnitsPerMicron]
  set cells [$block getGCellGrid]
  set route_x [$cells getGridX]
  set route_y [$cells getGridY]
  set die [$block getDieArea]
  set step [expr {int(17 * $dbu / 7)}]
  $cells resetGrid
  $cells addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $cells addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set tile [expr {7 * $step}]
  set origin [$die xMin]
  set band [expr {round(0.05 * $dbu)}]
  set channel [open $report w]
  set single_channel [open [file rootname $report]_single.txt w]
  set markers {}
  set single 0
  set start [clock seconds]
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    drt::check_drc -box $piece -output_file $report.part
    foreach marker [router_markers $report.part] {
      lassign [lmap value [dict get $marker box] {expr {round($value * $dbu)}}] a0 b0 a1 b1
      set cut 0
      foreach value [list $a0 $a1] {
        set offset [expr {($value - $origin) % $tile}]
        if {$offset <= $band || $tile - $offset <= $band || [near_edge $value [list $x0 $x1] $band]} {
          set cut 1
        }
      }
      foreach value [list $b0 $b1] {
        set offset [expr {($value - $origin) % $tile}]
        if {$offset <= $band || $tile - $offset <= $band || [near_edge $value [list $y0 $y1] $band]} {
          set cut 1
        }
      }
      if {[llength [lsort -unique [dict get $marker sources]]] < 2} {
        incr single
        puts $single_channel "[dict get $marker type] on [dict get $marker layer] at [dict get $marker box]:\
          [dict get $marker sources][expr {$cut ? " (at an edge)" : ""}]"
        continue
      }
      set key [list [dict get $marker type] [dict get $marker layer] [dict get $marker box]]
      if {[info exists seen($key)]} {
        continue
      }
      set seen($key) 1
      lappend markers $marker
      puts $channel "violation type: [dict get $marker type]"
      puts $channel "\tsrcs: [join [dict get $marker sources] { }]"
      puts $channel "\tbbox = ([join [lrange [dict get $marker box] 0 1] {, }]) - ([join [lrange [dict get $marker box] 2 3] {, }]) on Layer [dict get $marker layer]"
    }
  }
  close $channel
  close $single_channel
  file delete $report.part
  $cells resetGrid
  foreach {axis coordinates} [list X $route_x Y $route_y] {
    set pitch [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
    $cells addGridPattern$axis [lindex $coordinates 0] [llength $coordinates] $pitch
  }
  puts "route_trunk: check of [llength $pieces] pieces in [expr {[clock seconds] - $start}] s:\
        [llength $markers] markers between two nets, $single of single nets listed"
  return $markers
}

set markers [check_pieces $block $pieces $reports/route_trunk_check_0.rpt]
puts $channel "check 0: [llength $markers] markers"
for {set round 1} {$round <= 2 && [llength $markers] > 0} {incr round} {
  set nets {}
  foreach net [marker_nets $block $markers $channel] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    puts $channel "round $round: the markers name no net without a rule; none routed again"
    break
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $channel "round $round: [llength $nets] nets routed again: [lsort [lmap net $nets {$net getName}]]"
  set route_start [clock seconds]
  set attempts [route_with_retries $block $reports/route_trunk_drc_$round.rpt $reports/route_trunk_$round route_trunk]
  set routed [router_markers $reports/route_trunk_drc_$round.rpt]
  puts $channel "round $round: route [expr {[clock seconds] - $route_start}] s in $attempts attempts, [llength $routed] router markers"
  puts "route_trunk: round $round: route [expr {[clock seconds] - $route_start}] s, [llength $routed] router markers"
  set margin [expr {5 * $dbu}]
  set pieces [cut_pieces [merged_boxes [lmap net $nets {net_box $net $margin}]] $side]
  set markers [check_pieces $block $pieces $reports/route_trunk_check_$round.rpt]
  puts $channel "check $round: [llength $markers] markers"
}
close $channel
puts "route_trunk: [llength $markers] markers left in the last check"
write_db $out/6_route_trunk.odb
