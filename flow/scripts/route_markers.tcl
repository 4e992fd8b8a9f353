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
