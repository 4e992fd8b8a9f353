# CLK_CORE SPREAD AT THE TOP'S REGISTERS
# Run 34's flat timing read clk_core skew 107.2 ps at SS against 100. The slices' registers
# arrived at 487.1 to 547.2 ps, inside the top's 452.6 to 559.9 ps, so the skew is the top's own
# spread, and each end of it is one allocator count gate's group of twelve registers:
# gen_count[96] at 452.6 to 454.5 ps, whose gate hangs on a leaf buffer with no delay buffer of
# its own, and gen_count[35] at 557.7 to 559.9 ps, behind six of the tree builder's delay
# buffers, the last of them driving its gate alone. The register tree stage balanced its
# branches on global-route parasitics, and the route moved these two groups apart.
#
# Each count gate's group with a register beyond skew_reach of the top registers' mean arrival
# at SS is brought in. A late group loses the delay buffer that drives its gate alone, if there is
# one; an early group's gate and the buffers below it go from SLVT to LVT, which keeps their
# footprints and wires. Nothing else of the tree changes.
set skew_reach 45.0

proc clock_driver {inst input} {
  set net [[$inst findITerm $input] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}

proc is_master {inst pattern} {
  expr {$inst ne "NULL" && [string match $pattern [[$inst getMaster] getName]]}
}

# The latest clk_core arrival of the rising edge at a clock pin at SS.
proc core_arrival {pin} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ ss \S+ clk_core \^ \(clock prop} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# The top's registers with their arrivals, and for each count gate its registers and the buffers
# between them.
proc core_spread {} {
  sta::worst_slack_cmd max
  set arrivals {}
  set groups {}
  set below {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_master $inst ICG*] || [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [core_arrival $pin]
    if {$arrival eq ""} {
      error "eco: [$inst getName] has no clk_core arrival at SS"
    }
    dict set arrivals [$inst getName] $arrival
    set buffers {}
    set cell [clock_driver $inst CLK]
    while {[is_master $cell BUF*]} {
      lappend buffers $cell
      set cell [clock_driver $cell A]
    }
    if {[is_master $cell ICG*]} {
      dict lappend groups [$cell getName] $arrival
      foreach buffer $buffers {
        dict set below [$cell getName] [$buffer getName] 1
      }
    }
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $groups $below]
}

# Early groups are swapped first and late groups lose their buffers after BETWEEN is evaluated, so
# that the swaps can be made ahead of the incremental global route, which would give the nets of a
# swapped cell new guides and the router would route them again. Returns the nets of the changed
# clock cells, for the check after the route.
proc repair_core_spread {block reach report {between {}}} {
  set db [ord::get_db]
  lassign [core_spread] mean lowest highest groups below
  set channel [open $report w]
  puts $channel [format "top registers at SS before: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
                   $lowest $highest $mean [expr {$highest - $lowest}]]
  puts [format "eco: clk_core at the top's registers %.1f to %.1f ps, mean %.1f ps" $lowest $highest $mean]
  set changed {}
  dict for {name values} $groups {
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    if {$late > $mean + $reach || $early >= $mean - $reach} {
      continue
    }
    set swapped {}
    set cells [list $name]
    if {[dict exists $below $name]} {
      lappend cells {*}[dict keys [dict get $below $name]]
    }
    foreach cell $cells {
      set inst [$block findInst $cell]
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} lvt] || [$db findMaster $lvt] eq "NULL"} {
        continue
      }
      $inst swapMaster [$db findMaster $lvt]
      lappend swapped "$cell $master to $lvt"
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          dict set changed [[$iterm getNet] getName] 1
        }
      }
    }
    puts $channel [format "%s early (%.1f to %.1f ps): %s" $name $early $late [join $swapped {; }]]
  }
  uplevel #0 $between
  dict for {name values} $groups {
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    if {$late <= $mean + $reach} {
      continue
    }
    set gate [$block findInst $name]
    set buffer [clock_driver $gate CLK]
    set net [[$gate findITerm CLK] getNet]
    if {![string match delaybuf_* [$buffer getName]] || [llength [$net getITerms]] != 2} {
      puts $channel [format "%s late (%.1f ps): no delay buffer of its own" $name $late]
      continue
    }
    set removed [$buffer getName]
    set feed [[$buffer findITerm A] getNet]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $clock_pin connect $feed
    dict set changed [$feed getName] 1
    puts $channel [format "%s late (%.1f to %.1f ps): delay buffer %s removed" $name $early $late $removed]
  }
  lassign [core_spread] mean lowest highest
  puts $channel [format "top registers at SS after: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps\
                   (the changed nets without parasitics)" $lowest $highest $mean [expr {$highest - $lowest}]]
  close $channel
  puts [format "eco: clk_core at the top's registers after the spread repair %.1f to %.1f ps" $lowest $highest]
  return [lmap name [dict keys $changed] {$block findNet $name}]
}
