source flow/tdr_slice/liberty.tcl
read_db build/flow/tdr_slice/2_scan.odb

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# SYNTHESIZED SIZE
set cell_area 0.0
set sram_area 0.0
set cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {![regexp {^(BUF|TIEHI|TIELO)} [$master getName]]} {
    incr logic_cells
  }
}
puts [format "floorplan: %d cells (%d without buffers and ties), %.1f um2, SRAMs %.1f um2" \
        $cells $logic_cells $cell_area $sram_area]

# SRAMS
# Staging and the two token-store banks share one master, so they are told apart by the
# hierarchical names that synthesis keeps.
proc find_sram {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

set staging [find_sram fakeram_256x128 {staging}]
set bank0 [find_sram fakeram_256x128 {token_store.*bank_?\[?0}]
set bank1 [find_sram fakeram_256x128 {token_store.*bank_?\[?1}]
set descriptors [find_sram fakeram7_128x64 {.}]

set sram_width [microns [[$staging getMaster] getWidth]]
set sram_height [microns [[$staging getMaster] getHeight]]
set descriptor_height [microns [[$descriptors getMaster] getHeight]]

# CORE SIZE
# The height is the west and middle macro columns plus an 18 um logic strip above and below
# them, rounded to a pair of rows so that both rails repeat evenly. The width was set at RTL
# freeze for a utilization of 53% with the cells then synthesized and the macros, and the
# outline is kept from then on.
set row_height 0.27
set site_width 0.054
set strip 18.0
set core_height [snap [expr {$sram_height + 2 * $strip}] [expr {2 * $row_height}]]
set core_width 170.154
puts [format "floorplan: core %.3f x %.3f um, utilization %.3f" $core_width $core_height \
        [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]

# DIE
set margin 1.08
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# LOGIC COLUMNS
# The free width is shared by the two logic columns in proportion to the registers of the
# units that each one holds, since registers are a third of the cell area and the only cells
# whose names keep their unit. Ingress, top-k, candidate store, staging and crossbar source lie
# west of bank 0, and the token store, descriptor queue and egress east of it.
set west_units {u_ingress u_topk u_cand_store u_staging u_xsrc}
set east_units {u_token_store u_desc_queue u_egress}
set west_flops 0
set east_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $west_units} {
    incr west_flops
  } elseif {$unit in $east_units} {
    incr east_flops
  }
}
if {$west_flops == 0 || $east_flops == 0} {
  error "floorplan: no registers found under $west_units or under $east_units"
}
set west_share [expr {double($west_flops) / ($west_flops + $east_flops)}]
puts [format "floorplan: %d registers west of bank 0 and %d east, west share %.2f" \
        $west_flops $east_flops $west_share]

# MACRO COLUMNS
# Macros sit on the M4 track pitch so that their pins land on tracks.
set track 0.048
set logic_width [expr {$core_width - 3 * $sram_width}]
set centered_y [snap [expr {$core_y0 + ($core_height - $sram_height) / 2}] $track]
set bank0_x [snap [expr {$core_x0 + $sram_width + $west_share * $logic_width}] $site_width]
set east_x [expr {$core_x1 - $sram_width}]
set descriptor_y [expr {floor(($core_y1 - $descriptor_height) / $track) * $track}]

# Abutted, the descriptor SRAM's lowest M4 pin stands too close to bank 1's top edge for the
# M4 spacing rule, and the router could not clear it. A gap of 20 M4 tracks separates them.
set stack_gap [expr {20 * $track}]
set bank1_y [expr {$descriptor_y - $stack_gap - $sram_height}]

place_macro -macro_name [$staging getName] -location [list $core_x0 $centered_y] -orientation MY -exact
place_macro -macro_name [$bank0 getName] -location [list $bank0_x $centered_y] -orientation MY -exact
place_macro -macro_name [$bank1 getName] -location [list $east_x $bank1_y] -orientation R0 -exact
place_macro -macro_name [$descriptors getName] -location [list $east_x $descriptor_y] -orientation R0 -exact
foreach sram [list $staging $bank0 $bank1 $descriptors] {
  $sram setPlacementStatus FIRM
}

# ROWS, HALOS AND TAPS
# A 2 um halo keeps rows off every macro edge, which leaves the M4 pins on the facing edge
# reachable and keeps short row pieces from forming beside the macros.
tapcell -distance 25 -halo_width_x 2 -halo_width_y 2 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# ROUTING LAYERS
# M1 carries only cell pins and the rails, so signals start on M2. Nothing routes above M6.
set_routing_layers -signal M2-M6 -clock M4-M6

# PINS
# Pins stand on M5 tracks along the north and south edges, each interface spread evenly over
# the logic column that serves it and in bit order, so that all eight slices present the same
# order to the top. The clocks take the middle of the north edge, and every other row leaves a
# 3 um gap around them.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "floorplan: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc place_pin_row {names edge x_from x_to {gap {}}} {
  set segments [list [list $x_from $x_to]]
  if {[llength $gap]} {
    lassign $gap gap_from gap_to
    set segments {}
    if {$gap_from > $x_from} {
      lappend segments [list $x_from [expr {min($gap_from, $x_to)}]]
    }
    if {$gap_to < $x_to} {
      lappend segments [list [expr {max($gap_to, $x_from)}] $x_to]
    }
  }
  set usable 0.0
  foreach segment $segments {
    set usable [expr {$usable + [lindex $segment 1] - [lindex $segment 0]}]
  }
  set pitch [expr {$usable / [llength $names]}]
  if {$pitch < 0.048} {
    error "floorplan: [llength $names] pins do not fit between $x_from and $x_to um"
  }

  set die [[ord::get_db_block] getDieArea]
  set length 0.288
  if {$edge eq "south"} {
    set y [expr {[microns [$die yMin]] + $length / 2}]
  } else {
    set y [expr {[microns [$die yMax]] - $length / 2}]
  }

  set offset [expr {$pitch / 2}]
  foreach name $names {
    foreach segment $segments {
      lassign $segment from to
      if {$offset < $to - $from} {
        set x [expr {$from + $offset}]
        break
      }
      set offset [expr {$offset - ($to - $from)}]
    }
    set track_x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $track_x $y] -pin_size [list 0.024 $length]
    set offset [expr {$offset + $pitch}]
  }
}

set west_from [expr {$core_x0 + $sram_width + 2.0}]
set west_to [expr {$bank0_x - 2.0}]
set middle_from [expr {$bank0_x + 1.0}]
set middle_to [expr {$bank0_x + $sram_width - 1.0}]
set egress_from [expr {$bank0_x + $sram_width + 2.0}]
set egress_to [expr {$east_x - 2.0}]
set center [expr {($core_x0 + $core_x1) / 2}]
set clock_gap [list [expr {$center - 1.5}] [expr {$center + 1.5}]]

place_pin_row [port_names {ig_valid ig_ready ig_last ig_data}] south $west_from $west_to
place_pin_row [port_names {eg_valid eg_ready eg_last eg_data}] south $egress_from $egress_to

place_pin_row [port_names {clk_core clk_egress}] north [expr {$center - 0.5}] [expr {$center + 0.5}]
place_pin_row [port_names {cq_valid cq_ready cq_kind cq_last cq_data gr_valid gr_grant gr_last
                           gr_rank gr_slot gr_token gr_batch xs_req xs_gnt_valid xs_gnt_mask
                           xs_valid xs_last xs_side xs_data}] \
  north $west_from $west_to $clock_gap
place_pin_row [port_names {rst_core_n rst_egress_n test_mode scan_en scan_in scan_out slice_id}] \
  north $middle_from $middle_to $clock_gap
place_pin_row [port_names {xd_valid xd_last xd_side xd_data xd_credit xd_credit_batch}] \
  north $egress_from $egress_to $clock_gap

# CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

write_db build/flow/tdr_slice/3_floorplan.odb
