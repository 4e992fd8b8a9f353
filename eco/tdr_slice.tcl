set start build/flow/tdr_slice/8_final.odb
set out build/eco/tdr_slice
set reports $out/reports
set final $out/8_final
set sdc_file constraints/tdr_slice.func.sdc
set top_layer M6
file mkdir $reports

source eco/corners.tcl
source flow/tdr_slice/summary.tcl
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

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

# START TIMING
# The routed slice is extracted with the variant rules, as sign-off will read it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/start.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/start.spef
}
report_state eco "start, extracted, banned cells untimed"
report_electrical "start"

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

# INCREMENTAL ROUTE START
# Fillers come out first so that new and resized cells find room. The global router takes the
# routed slice's guides from the database and marks every net that the changes below touch.
remove_fillers
source flow/scripts/route_layers.tcl
global_route -start_incremental
set record [layout_record $block]

# BANNED CELLS
set channel [open $platform/banned_cells.txt]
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
puts "eco: [llength $slvt_cells] lowest-drive SLVT cells, [llength $complex_gates] AOI and OAI gates of five or more inputs"

# LOWEST-DRIVE SLVT CELLS
# Each takes the next SLVT drive of its function, which keeps the speed that the first closure
# chose SLVT for. Its LVT twin in place was tried first and left eg_data[20] 0.9 ps short of its
# output budget at sign-off, which repair did not recover. A function with no
# stronger SLVT drive takes its LVT twin. The instance is made again under its own name,
# because swapMaster crashes the timer on a master that has no Liberty view.
proc drive_strength {whole fraction} {
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.$fraction"))}]
}

foreach inst $slvt_cells {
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

set last_gates {AOI,2,1 AOI21 AOI,2,2 AOI211 AOI,3,1 AOI31 OAI,2,1 OAI21 OAI,2,2 OAI211 OAI,3,1 OAI31}
set rebuilt 0
foreach inst $complex_gates {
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
global_connect

# INPUT PORT BUFFERS
# Scan stitching joined scan_in[3] to its first flop after the ports were buffered, and run 23's
# sign-off found that port meeting logic with no buffer. Each input port whose net reaches
# anything but a buffer or a hold delay cell gets one.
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

# EGRESS CLOCK HUB
# Three registers at the west end of the egress hub net had 62.1 ps of clock slew at TT against
# 60 ps behind a BUFx12f (run 23), and the variant's capacitance adds to it. The hub buffer is sized
# up to BUFx24, which is the one change to a clock cell, and is placed midway
# between its westmost and eastmost loads (it stood at their centroid, 39 um from the west end
# and 25 um from the east end). BUFx24 alone left 60.05 ps at the west end. Sizing the two reset
# synchronizer registers there down to SDFHx3 was tried for their lighter clock pins, and cost
# eg_valid's path 14 ps of setup.
set hub [$block findInst clkbuf_egress_hub]
$hub swapMaster [$db findMaster BUFx24_ASAP7_75t_SL]
set load_xs {}
foreach iterm [[[$hub findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend load_xs [lindex [$iterm getAvgXY] 1]
  }
}
lassign [$hub getLocation] hub_x hub_y
set hub_x [expr {([tcl::mathfunc::min {*}$load_xs] + [tcl::mathfunc::max {*}$load_xs]) / 2}]
$hub setLocation $hub_x $hub_y
puts [format "eco: egress hub at %.2f um" [expr {double($hub_x) / [$block getDbUnitsPerMicron]}]]

# REPAIR PARASITICS
# The repairs time the slice on its extraction. The resizer estimates nothing when no estimate
# has been asked for, so the nets it adds carry their pin loads alone, and slew and capacitance
# get 20% margins for them. A placement estimate was tried first: it read FF hold at -24.1 ps
# where extraction reads +2.3 ps, and hold repair added 484 delay cells, about seven times as
# many as on the extraction.
# The SRAM clock pins carry 10 ps more hold uncertainty while hold is repaired, as in the first
# closure's global route stage. Sign-off reads the SDC alone.
report_state eco "banned cells replaced"
report_electrical "banned cells replaced"

# REPAIR
# SLVT is free for setup, where a Vt swap keeps a cell in place, and barred for hold buffers. The
# barred weak drives and the 10 ps hold margin are the first closure's. The test controls are
# free while slew and capacitance are repaired, so that nets used only in shift are mended too.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}]
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use $hold_cells
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"] -filter "name==clk"]
set_clock_uncertainty -hold 20 $sram_clocks
repair_timing -hold -hold_margin 10
set_clock_uncertainty -hold 10 $sram_clocks
set_dont_use $hold_cells
report_state eco "after repair"
report_electrical "after repair"

# LEGALIZATION
# Cells that kept their place and footprint are locked, so that only new and resized cells move.
set changes [layout_changes $record $block]
set kept_cells {}
set moving [concat [dict get $changes added] [dict get $changes resized]]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept_cells $inst
  }
}
detailed_placement
foreach inst $kept_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# INCREMENTAL ROUTE
# The global router gives guides to every net whose pins changed or moved. The detailed router
# did not route those nets among the wires that stay: with only their wires taken out, its first
# iteration ended with 1.19 million violations (run 21's trial had broken connections the same
# way). Every signal and clock wire is taken out instead, and the slice is routed again within
# the guides, which the unchanged nets keep from the first closure.
set changes [layout_changes $record $block]
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set channel [open $reports/changes.rpt w]
foreach kind {removed added swapped resized moved} {
  puts $channel "$kind [llength [dict get $changes $kind]]: [lsort [dict get $changes $kind]]"
  puts "eco: cells $kind [llength [dict get $changes $kind]]"
}
puts $channel "nets with new guides [llength [dict get $changes nets]]"
close $channel
puts "eco: nets with new guides [llength [dict get $changes nets]]"

# DETAILED ROUTE
# The router runs on eight threads, and the session goes back to four for the rest.
set route_start [clock seconds]
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count 4
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s"

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this reports nothing to repair.
check_antennas

# FILL
set fillers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^FILLER(xp5)?_ASAP7_75t_} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v
file copy -force $sdc_file $final.sdc

# PARASITICS AND TIMING
# The variant has one set of extraction rules for every corner, as sign-off reads it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $final.spef
}
report_state final "extracted"
report_electrical "final"
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > ${final}_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
    > ${final}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${final}_electrical.rpt
write_summary ${final}_clock.rpt [list "banned cells: [llength $slvt_cells] lowest-drive SLVT cells replaced, $rebuilt AOI and OAI gates rebuilt"]
