# ROUTER MARKERS
# Read by the route ECO stages of the top's flow and of the ECO.

# The router's markers, read from its report: a 'violation type' line, the sources, and the box
# with its layer. A missing report or a line of another form stops the stage.
proc router_markers {path} {
  if {![file exists $path]} {
    error "route_eco: the router's report $path is missing"
  }
  set channel [open $path]
  set markers {}
  set marker {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set marker [dict create type $type sources {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      dict set marker sources [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {^\s+comment:} $line]} {
    } elseif {[regexp {^\s+bbox = \(\s*([^,\s]+),\s*([^)\s]+)\s*\) - \(\s*([^,\s]+),\s*([^)\s]+)\s*\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      if {$marker eq {}} {
        error "route_eco: $path: a box without a violation type: $line"
      }
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } elseif {[string trim $line] ne ""} {
      error "route_eco: $path: unparsed line: $line"
    }
  }
  close $channel
  if {$marker ne {}} {
    error "route_eco: $path: a violation without its box"
  }
  return $markers
}

# One line for each marker, and the signal and clock nets it names, directly or through a pin or
# a port. A source of another kind (a cell, a macro's obstruction, a blockage) names no net; it is
# listed and left as it is.
proc marker_nets {block markers channel} {
  set nets {}
  foreach marker $markers {
    foreach source [dict get $marker sources] {
      if {![regexp {^(\w+):(.*)$} $source -> kind name]} {
        error "route_eco: a source of no known form: $source"
      }
      set net NULL
      switch -- $kind {
        net {
          set net [$block findNet $name]
        }
        iterm {
          set iterm [$block findITerm $name]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        bterm {
          set bterm [$block findBTerm $name]
          if {$bterm ne "NULL"} {
            set net [$bterm getNet]
          }
        }
      }
      if {$net ne "NULL" && $net ne ""} {
        lappend nets $net
      }
    }
    puts $channel "[dict get $marker type] [dict get $marker layer] ([join [dict get $marker box] { }]) [join [dict get $marker sources] {, }]"
  }
  set routed {}
  foreach net [lsort -unique $nets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend routed $net
    }
  }
  return $routed
}

# Up to ROUNDS rounds (three unless given), each of nine router iterations at most: the nets that
# the markers of the last report name lose their wires and are routed again among the wires that
# stay, within the guides already read. MEND, when given, is a command called with the markers
# ahead of each round. Each round's report is PREFIX_drc_N.rpt, and PREFIX.rpt lists every marker
# and the nets of each round. Returns the number of markers left.
proc route_marked {block first_report prefix {rounds 3} {mend ""}} {
  file delete {*}[glob -nocomplain ${prefix}_drc_*.rpt]
  set channel [open $prefix.rpt w]
  set markers [router_markers $first_report]
  puts "route_eco: [llength $markers] router markers in $first_report"
  puts $channel "$first_report: [llength $markers] markers"
  for {set round 1} {$round <= $rounds && [llength $markers] > 0} {incr round} {
    if {$mend ne ""} {
      {*}$mend $markers
    }
    set nets [marker_nets $block $markers $channel]
    if {[llength $nets] == 0} {
      puts "route_eco: round $round: the markers name no signal or clock net; none to route again"
      puts $channel "round $round: no signal or clock net named"
      break
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts $channel "round $round: [llength $nets] nets routed again: [lsort [lmap net $nets {$net getName}]]"
    puts "route_eco: round $round: [llength $nets] nets routed again"
    set route_start [clock seconds]
    detailed_route -output_drc ${prefix}_drc_$round.rpt -verbose 1 -droute_end_iter 8
    puts "route_eco: round $round took [expr {[clock seconds] - $route_start}] s"
    set markers [router_markers ${prefix}_drc_$round.rpt]
    puts $channel "round $round: [llength $markers] markers"
    puts "route_eco: round $round: [llength $markers] router markers"
  }
  if {[llength $markers] > 0} {
    marker_nets $block $markers $channel
  }
  close $channel
  return [llength $markers]
}

# FRESH CHECK
# The router's checker run afresh, fixed wires included, beside nets that a session changed. In run
# 37 two clock nets whose gates had changed Vt were routed again beside the wide clock trunk, the
# router reported no marker, and sign-off's check found an M6 spacing marker between each and the
# trunk. The checker's memory grows with the area it checks (more than 30 GB for the whole slice,
# more than 20 GB for 190 by 70 um of the top, 7 GB for 40 by 40 um of the top), so it runs over
# each group of overlapping net boxes, 5 um beyond their pins, in pieces of at most 40 by 40 um.
# A check over a box also reports markers of a single net where the box or the checker's tiles
# cut its wires, and markers between two nets within a few nanometres of a tile edge (the tiles
# are seven or fourteen global route cells), so only markers between one of the given nets and
# another shape, 0.05 um or more from any edge of seven cells, count.
proc net_box {net margin} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] == 0} {
    return {}
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc merged_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        lassign [lindex $result $index] a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# Checks the boxes around NETS and writes the markers that count to REPORT, in the router's form.
proc check_nets {block nets report} {
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set names {}
  set boxes {}
  foreach net $nets {
    dict set names [string map {\\ {}} "net:[$net getName]"] 1
    set box [net_box $net $margin]
    if {$box ne {}} {
      lappend boxes $box
    }
  }
  set pieces {}
  set side [expr {40 * [$block getDbUnitsPerMicron]}]
  foreach box [merged_boxes $boxes] {
    lassign $box x0 y0 x1 y1
    for {set x $x0} {$x < $x1} {incr x $side} {
      for {set y $y0} {$y < $y1} {incr y $side} {
        lappend pieces [list $x $y [expr {min($x + $side, $x1)}] [expr {min($y + $side, $y1)}]]
      }
    }
  }
  set boxes $pieces
  set grid [[$block getGCellGrid] getGridX]
  set tile [expr {7 * ([lindex $grid 1] - [lindex $grid 0])}]
  set origin [lindex $grid 0]
  set band [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
  set channel [open $report w]
  set markers {}
  set other 0
  foreach box $boxes {
    drt::check_drc -box $box -output_file $report.part
    foreach marker [router_markers $report.part] {
      set sources [lsort -unique [dict get $marker sources]]
      set named [llength [lmap source $sources {if {![dict exists $names [string map {\\ {}} $source]]} continue; set source}]]
      set near_tile 0
      foreach value [dict get $marker box] {
        set offset [expr {(round($value * [$block getDbUnitsPerMicron]) - $origin) % $tile}]
        if {$offset <= $band || $tile - $offset <= $band} {
          set near_tile 1
        }
      }
      if {$named == 0 || [llength $sources] < 2 || $near_tile} {
        incr other
        continue
      }
      lappend markers $marker
      puts $channel "violation type: [dict get $marker type]"
      puts $channel "\tsrcs: [join [dict get $marker sources] { }]"
      puts $channel "\tbbox = ([join [lrange [dict get $marker box] 0 1] {, }]) - ([join [lrange [dict get $marker box] 2 3] {, }]) on Layer [dict get $marker layer]"
    }
  }
  close $channel
  file delete $report.part
  puts "route_eco: fresh check of [llength $nets] nets in [llength $boxes] boxes: [llength $markers] markers\
        between them and other shapes, $other others left out"
  return $markers
}

# Checks NETS, routes again the nets that each counted marker names, and checks again, for up to
# ROUNDS rounds. Returns the number of markers that the last check counted.
proc route_checked {block nets prefix {rounds 2} {mend ""}} {
  set markers [check_nets $block $nets ${prefix}_check_0.rpt]
  for {set round 1} {$round <= $rounds && [llength $markers] > 0} {incr round} {
    route_marked $block ${prefix}_check_[expr {$round - 1}].rpt ${prefix}_round_$round 1 $mend
    set markers [check_nets $block $nets ${prefix}_check_$round.rpt]
  }
  return [llength $markers]
}
