# ECO PROCEDURES
# Shared by the ECO of each level and by the repair stages on each level's routed database:
# electrical counts, the layout record that finds what the changes touched, legalization of the
# changed cells, and the replacement of the cells that the late kit update bans.

proc report_electrical {stage} {
  set counts {}
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    lappend counts "[string map {max_ {}} $check] [regexp -all {\(VIOLATED\)} $text]"
  }
  puts "eco: $stage electrical violations [join $counts {, }]"
}

# LAYOUT RECORD
# Each cell's master and place and each net's pins are kept before the changes, so that the
# cells to legalize and the nets that need new guides are found by comparison afterwards.
proc layout_record {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# A master that differs only in its Vt suffix has the same footprint, so such a cell stays locked.
proc layout_changes {record block} {
  lassign $record cells nets
  set changes {added {} removed {} swapped {} resized {} moved {} nets {}}
  set present {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      dict lappend changes added $name
      lappend touched $inst
      continue
    }
    lassign [dict get $cells $name] master x y
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      if {[regsub {_ASAP7_75t_[A-Z]+$} $now ""] eq [regsub {_ASAP7_75t_[A-Z]+$} $master ""]} {
        dict lappend changes swapped $name
      } else {
        dict lappend changes resized $name
        lappend touched $inst
      }
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
      dict lappend changes moved $name
      lappend touched $inst
    }
  }
  dict for {name entry} $cells {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]} {
      dict set changed [$net getName] $net
    }
  }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict set changes nets [dict values $changed]
  return $changes
}

# LEGALIZATION
# Cells that kept their place and master are locked, so that only new and resized cells move.
# A resized cell that was FIRM (the trunk, tree and delay cells of the tree stage) moves with
# them and is FIRM again afterwards.
proc legalize {record} {
  set block [ord::get_db_block]
  set changes [layout_changes $record $block]
  set moving {}
  foreach name [concat [dict get $changes added] [dict get $changes resized]] {
    dict set moving $name 1
  }
  set locked {}
  set firm {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $moving [$inst getName]]} {
      if {$status eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend firm $inst
      }
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
  global_connect
}

# Nets whose pins changed or whose cells moved, by name, for the next session.
proc write_changed_nets {record path} {
  set changes [layout_changes $record [ord::get_db_block]]
  set channel [open $path w]
  foreach net [dict get $changes nets] {
    puts $channel [$net getName]
  }
  close $channel
  foreach kind {added removed resized moved} {
    puts "changes: cells $kind [llength [dict get $changes $kind]]"
  }
  puts "changes: [llength [dict get $changes nets]] nets changed"
}

proc read_names {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# PIN SLEW
# The worst slew at a pin over both edges at the named corners, from its extraction.
proc pin_slew {pin corners} {
  set worst 0.0
  foreach corner $corners {
    set scenes [list [sta::find_scene $corner]]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
      }
    }
  }
  return $worst
}

# SPLIT FAR PINS
# Where the slew at a net's far pins comes from the wire's resistance, not from its driver, a
# larger driver does not mend it: the far pins move to a buffer of their own. Entries are pairs of
# load pin (odb) and the value that put it on the list; the worst pin left and every listed pin
# within reach of it (database units, Manhattan) form a group, and each group gets a buffer of the
# given master at its centroid, driven from the net. The count of buffers is returned.
proc split_far_pins {net entries reach master suffix stage} {
  set block [ord::get_db_block]
  set entries [lsort -real -index 1 -decreasing $entries]
  set count 0
  while {[llength $entries]} {
    lassign [[[lindex $entries 0 0] getInst] getLocation] x0 y0
    set group {}
    set rest {}
    foreach entry $entries {
      lassign [[[lindex $entry 0] getInst] getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set entries $rest
    set x 0
    set y 0
    foreach entry $group {
      lassign [[[lindex $entry 0] getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    set buffer_name [$net getName]_${suffix}_$count
    incr count
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${buffer_name}_out]
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts "$stage: $buffer_name takes [llength $group] pins off [$net getName]:\
      [join [lmap entry $group {format "%s/%s %.1f ps" [[[lindex $entry 0] getInst] getName] [[[lindex $entry 0] getMTerm] getName] [lindex $entry 1]}] {, }]"
  }
  return $count
}

# BANNED CELLS
# The list that make kit writes: each banned master and why (SLVT, AOI or OAI). The instances
# come back as two lists, the lowest-drive SLVT cells and the complex gates.
proc banned_instances {path block} {
  set channel [open $path]
  set banned {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set banned [lindex $line 0] [lindex $line 1]
  }
  close $channel

  set slvt_cells {}
  set complex_gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $banned $master]} {
      continue
    }
    if {[dict get $banned $master] eq "SLVT"} {
      lappend slvt_cells $inst
    } else {
      lappend complex_gates $inst
    }
  }
  return [list $slvt_cells $complex_gates]
}

# LOWEST-DRIVE SLVT CELLS
# Each takes the next SLVT drive of its function, which keeps the speed that the first closure
# chose SLVT for. Its LVT twin in place was tried first and left eg_data[20] 0.9 ps short of its
# output budget at sign-off, which repair did not recover. A function with no
# stronger SLVT drive takes its LVT twin. The instance is made again under its own name,
# because swapMaster crashes the timer on a master that has no Liberty view.
proc drive_strength {whole fraction} {
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.$fraction"))}]
}

proc replace_slvt_cells {block insts} {
  set db [ord::get_db]
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+)x(\d*)(?:p(\d+))?([A-Za-z]*)_ASAP7_75t_SL$} $master -> stem whole fraction suffix]} {
      error "eco: $name ($master) has no drive strength in its name"
    }
    set drive [drive_strength $whole $fraction]
    set best ""
    foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_SL] {
      set other [get_name $cell]
      if {[regexp "^${stem}x(\\d*)(?:p(\\d+))?${suffix}_ASAP7_75t_SL\$" $other -> other_whole other_fraction]
          && [$db findMaster $other] ne "NULL"} {
        set strength [drive_strength $other_whole $other_fraction]
        if {$strength > $drive && ($best eq "" || $strength < $best_strength)} {
          set best $other
          set best_strength $strength
        }
      }
    }
    if {$best eq ""} {
      set best [regsub {_SL$} $master _L]
    }
    set replacement [$db findMaster $best]
    if {$replacement eq "NULL" || ![llength [get_lib_cells -quiet */$best]]} {
      error "eco: $name ($master) has no allowed cell of its function"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $replacement $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco: $name $master as $best"
  }
}

# AOI AND OAI GATES
# A gate of five or more inputs is rebuilt from gates of four inputs at most. The group of
# inputs that arrives last stays in the last gate (AOI211 for AOI221), and every other group of
# two or three inputs is combined ahead of it by an AND gate (OR for an OAI gate), so the added
# stage lies on the earlier inputs. Terms beyond what the last gate takes are merged first. The
# last gate keeps the old instance's name, and the gates ahead and their nets get names of
# their own, since the netlist reader refuses a cell and a net of the same name.
proc library_cell {family vt drive} {
  set best ""
  set best_distance ""
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d*)(?:p(\\d+))?_ASAP7" $name -> whole fraction]
        || [[ord::get_db] findMaster $name] eq "NULL"} {
      continue
    }
    set strength [drive_strength $whole $fraction]
    set distance [expr {$drive eq "lowest" ? $strength : abs($strength - $drive)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: the variant has no ${family} cell in $vt"
  }
  return [[ord::get_db] findMaster $best]
}

proc add_gate {block master name inputs output x y orient} {
  set inst [odb::dbInst_create $block $master $name]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  foreach pin [lsort $pins] net $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc latest_arrival {pin} {
  set latest -1e30
  foreach arrival {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $arrival]
    if {[string is double -strict $value]} {
      set latest [expr {max($latest, $value)}]
    }
  }
  return $latest
}

proc rebuild_complex_gates {block insts} {
  set last_gates {AOI,2,1 AOI21 AOI,2,2 AOI211 AOI,3,1 AOI31 OAI,2,1 OAI21 OAI,2,2 OAI211 OAI,3,1 OAI31}
  set rebuilt 0
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(AOI|OAI)(\d+)x(\d*)(?:p(\d+))?_ASAP7_75t_([A-Z]+)$} $master -> kind digits whole fraction vt]} {
      error "eco: no rebuild for $name ($master)"
    }
    set drive [drive_strength $whole $fraction]
    set combine [expr {$kind eq "AOI" ? "AND" : "OR"}]
    set merge [expr {$kind eq "AOI" ? "OR" : "AND"}]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set escaped [string map {[ \\[ ] \\]} $name]

    set groups {}
    set letter 65
    foreach size [split $digits ""] {
      set nets {}
      set latest -1e30
      set pins [format %c $letter]
      if {$size > 1} {
        set pins [lmap index [lrange {1 2 3} 0 [expr {$size - 1}]] { string cat $pins $index }]
      }
      foreach pin $pins {
        lappend nets [[$inst findITerm $pin] getNet]
        set latest [expr {max($latest, [latest_arrival [get_pins $escaped/$pin]])}]
      }
      lappend groups [list $size $nets $latest]
      incr letter
    }
    set output [[$inst findITerm Y] getNet]

    set kept ""
    foreach group $groups {
      if {[lindex $group 0] in {2 3} && ($kept eq "" || [lindex $group 2] > [lindex $kept 2])} {
        set kept $group
      }
    }
    odb::dbInst_destroy $inst

    set terms {}
    set count 0
    foreach group $groups {
      if {$group eq $kept} {
        continue
      }
      lassign $group size nets latest
      if {$size == 1} {
        lappend terms [list [lindex $nets 0] $latest]
        continue
      }
      set net [odb::dbNet_create $block ${name}_term$count]
      add_gate $block [library_cell $combine$size $vt lowest] ${name}_gate$count $nets $net $x $y $orient
      lappend terms [list $net $latest]
      incr count
    }
    set limit [expr {[lindex $kept 0] == 2 ? 2 : 1}]
    while {[llength $terms] > $limit} {
      set terms [lsort -real -index 1 $terms]
      set net [odb::dbNet_create $block ${name}_term$count]
      add_gate $block [library_cell ${merge}2 $vt lowest] ${name}_gate$count \
        [list [lindex $terms 0 0] [lindex $terms 1 0]] $net $x $y $orient
      set terms [linsert [lrange $terms 2 end] 0 [list $net [lindex $terms 1 1]]]
      incr count
    }
    set family [dict get $last_gates $kind,[lindex $kept 0],[llength $terms]]
    set gate [add_gate $block [library_cell $family $vt $drive] $name \
                [concat [lindex $kept 1] [lmap term $terms {lindex $term 0}]] $output $x $y $orient]
    puts "eco: $name ($master) as [[$gate getMaster] getName] with $count gates ahead"
    incr rebuilt
  }
  return $rebuilt
}

# INPUT PORT BUFFERS
# Scan stitching joined scan_in[3] to its first flop after the ports were buffered, and run 23's
# sign-off found that port meeting logic with no buffer. Each input port whose net reaches
# anything but a buffer or a hold delay cell gets one.
proc buffer_input_ports {block} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      set port [string map {[ _ ] {}} [$bterm getName]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net [$net getName]] \
        -buffer_name ${port}_input -net_name ${port}_buffered
      puts "eco: buffer added at [$bterm getName]"
    }
  }
}
