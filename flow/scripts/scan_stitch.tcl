set block [ord::get_db_block]
set chain_ports {0 1 2 3}
set core_chains {0 1 2}
set egress_chain 3

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers and clock gates to the clock port.
proc clock_port {iterm} {
  set path [[$iterm getInst] getName]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan stitch: $path has an unconnected clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan stitch: the clock of $path has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      error "scan stitch: the clock of $path passes through [$cell getName] ($master)"
    }
  }
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in bands of rows, alternating direction in each band. The outward pass takes every
# second band from the side nearer the chain head and the return pass takes the others, so a chain
# ends on the same side as it starts, near the scan ports.
proc order_by_location {flops head_x head_y} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[center [$flop getBBox]]]
  }
  set xs [lsort -integer -index 1 $points]
  set ys [lsort -integer -index 2 $points]
  set x_min [lindex $xs 0 1]
  set x_max [lindex $xs end 1]
  set y_min [lindex $ys 0 2]
  set y_max [lindex $ys end 2]
  set area [expr {max(1.0, double($x_max - $x_min) * ($y_max - $y_min))}]
  set band_height [expr {max(1, int(2.0 * sqrt($area / [llength $flops])))}]

  set bands [dict create]
  foreach point $points {
    set y [lindex $point 2]
    if {abs($head_y - $y_max) < abs($head_y - $y_min)} {
      set band [expr {($y_max - $y) / $band_height}]
    } else {
      set band [expr {($y - $y_min) / $band_height}]
    }
    dict lappend bands $band $point
  }
  set band_count [expr {max(1, ($y_max - $y_min) / $band_height + 1)}]
  set visits {}
  for {set band 0} {$band < $band_count} {incr band 2} {
    lappend visits $band
  }
  for {set band [expr {$band_count - 1 - ($band_count % 2)}]} {$band > 0} {incr band -2} {
    lappend visits $band
  }

  set ascending [expr {abs($head_x - $x_min) <= abs($head_x - $x_max)}]
  set order {}
  foreach band $visits {
    if {![dict exists $bands $band]} {
      continue
    }
    set direction [expr {$ascending ? "-increasing" : "-decreasing"}]
    foreach point [lsort -integer $direction -index 1 [dict get $bands $band]] {
      lappend order [lindex $point 0]
    }
    set ascending [expr {!$ascending}]
  }
  return $order
}

# FLOPS BY CLOCK DOMAIN
set core_flops {}
set egress_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk_core {lappend core_flops $inst}
    clk_egress {lappend egress_flops $inst}
    default {error "scan stitch: [$inst getName] is clocked from neither clk_core nor clk_egress"}
  }
}
puts "scan stitch: [llength $core_flops] flops on clk_core, [llength $egress_flops] on clk_egress"

# CHAIN ENDS
# Walking back from scan_out through buffers finds either a tie cell (a slice, whose chain runs
# from scan_in) or the scan output of a hardened block (the top, whose chain continues from it).
set heads {}
set tails {}
foreach c $chain_ports {
  set net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver eq ""} {
    error "scan stitch: scan_out\[$c\] has no driver"
  }
  set source [$driver getInst]
  set source_master [$source getMaster]
  if {[string match TIE* [$source_master getName]]} {
    set port [$block findBTerm "scan_in\[$c\]"]
    set head [$port getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "scan_in\[$c\]"]
      $port connect $head
    }
    dict set heads $c [list $head {*}[center [$port getBBox]]]
  } elseif {[$source_master isBlock]} {
    dict set heads $c [list $net {*}[lrange [$driver getAvgXY] 1 2]]
  } else {
    error "scan stitch: scan_out\[$c\] is driven by [$source getName], neither a tie nor a block"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  dict set tails $c [list $driver [list {*}$loads {*}[$net getBTerms]]]
}

# CHAIN MEMBERS
# Core flops are cut into stripes of equal count across x, handed to the chains in the order of
# their heads across x.
set members [dict create $egress_chain $egress_flops]
set by_x {}
foreach flop $core_flops {
  lappend by_x [list $flop [lindex [center [$flop getBBox]] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set chains_by_head {}
foreach c $core_chains {
  lappend chains_by_head [list $c [lindex [dict get $heads $c] 1]]
}
set start 0
set stripe 0
foreach entry [lsort -integer -index 1 $chains_by_head] {
  set count [expr {[llength $by_x] / [llength $core_chains] + ($stripe < [llength $by_x] % [llength $core_chains])}]
  set stripe_flops {}
  foreach item [lrange $by_x $start [expr {$start + $count - 1}]] {
    lappend stripe_flops [lindex $item 0]
  }
  dict set members [lindex $entry 0] $stripe_flops
  incr start $count
  incr stripe
}

# STITCH
foreach c $chain_ports {
  set flops [dict get $members $c]
  if {![llength $flops]} {
    puts "scan stitch: chain $c has no flops at this level and passes straight through"
    continue
  }
  lassign [dict get $heads $c] head head_x head_y
  set order [order_by_location $flops $head_x $head_y]

  # A first synchronizer stage must not drive scan_out, or the crossing check sees its output
  # leave the synchronizer. The last flop that is not a first stage is moved to the end.
  set first_stage {(^|[./])stage1(\$|$)}
  if {[regexp $first_stage [[lindex $order end] getName]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![regexp $first_stage [[lindex $order $i] getName]]} {
        break
      }
    }
    if {$i < 0} {
      error "scan stitch: chain $c holds only first synchronizer stages"
    }
    set order [list {*}[lreplace $order $i $i] [lindex $order $i]]
  }

  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $previous
    }
  }

  # The scan_out loads move to the last flop. A tie cell left without loads is removed.
  lassign [dict get $tails $c] driver loads
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
  set source [$driver getInst]
  set tie_net [$driver getNet]
  if {![[$source getMaster] isBlock] && [llength [$tie_net getITerms]] == 1 &&
      ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy $source
    odb::dbNet_destroy $tie_net
  }

  puts [format "scan stitch: chain %d, %d flops, from %s to %s" $c [llength $order] \
          [$head getName] [[lindex $order end] getName]]
}
