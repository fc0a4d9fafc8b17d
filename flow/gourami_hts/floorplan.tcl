# Floorplan

source $::env(FLOW_SETUP)
set stage 1_floorplan

read_netlist
read_constraints
check_constrained

# Give the cells at the top the domain of their neighbours
set top_aon [aon_candidates [top_cells] in_aon_module_of]

# Measure cell areas
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [$site getWidth]
set row_height [$site getHeight]
set cell_area 0
set aon_area 0
set scan_delta 0
set aon_scan_delta 0
set macro_area 0
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set aon [expr {[in_aon_module [$inst getName]] || [dict exists $top_aon $inst]}]
  if {$aon} {
    set aon_area [expr {$aon_area + $area}]
  }
  if {[dict exists $scan_map [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_map [$master getName]]]
    set delta [expr {([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / 1.0e6}]
    set scan_delta [expr {$scan_delta + $delta}]
    if {$aon} {
      set aon_scan_delta [expr {$aon_scan_delta + $delta}]
    }
    incr flop_count
  }
}
if {$aon_area == 0} {
  fail "no cells found under $aon_instance"
}

# Size the die from the areas
set placed_area [expr {($cell_area + $scan_delta) * (1.0 + $repair_allowance)}]
set core_area_target [expr {($placed_area + $macro_area) / $target_utilization}]
set margin [um $core_margin]
set pair [expr {2 * $row_height}]
if {[llength $die_size] == 2} {
  set die_height [um [lindex $die_size 1]]
  set core_height [expr {(($die_height - 2 * $margin) / $pair) * $pair}]
} else {
  set a $die_aspect
  set m $core_margin
  set height_um [expr {((($a + 1) * 2 * $m) + sqrt(pow(($a + 1) * 2 * $m, 2) - 4 * $a * (4 * $m * $m - $core_area_target))) / (2 * $a)}]
  set core_height [expr {int(ceil(([um $height_um] - 2 * $margin) / double($pair))) * $pair}]
  set die_height [expr {$core_height + 2 * $margin}]
}
set die_width [expr {int(round($die_aspect * $die_height))}]
set core_width [expr {(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [dbu_um $die_width] [dbu_um $die_height]] \
  -core_area [list [dbu_um $core_x0] [dbu_um $core_y0] [dbu_um $core_x1] [dbu_um $core_y1]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Size the always-on strip
set endcap_area [expr {2 * ($core_height / $row_height) * [[[ord::get_db] findMaster $tap_master] getWidth] * $row_height / 1.0e6}]

# Count the port buffers, which placement puts in the strip next to the west-edge pins
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffer_area [expr {[$port_buffer_master getWidth] * [$port_buffer_master getHeight] / 1.0e6}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer_count 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] == "SIGNAL" && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
    incr port_buffer_count
  }
}
set port_buffers_area [expr {$port_buffer_count * $port_buffer_area}]
set aon_placed [expr {($aon_area + $aon_scan_delta) * (1.0 + $repair_allowance) + $endcap_area + $port_buffers_area}]
set strip_width [expr {int(ceil([um [expr {$aon_placed / ($aon_plan_density * [dbu_um $core_height])}]] / double($site_width))) * $site_width}]

# Keep the strip of an earlier grade where the level fixes it
if {[info exists aon_strip_width]} {
  set strip_width [expr {int(round([um $aon_strip_width] / double($site_width))) * $site_width}]
}
set gap_width [expr {int(round([um $aon_gap] / double($site_width))) * $site_width}]
set strip_x1 [expr {$core_x0 + $strip_width}]
set switched_x0 [expr {$strip_x1 + $gap_width}]

# Split the rows into the strip and the switched region
set rows {}
foreach row [[block] getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
  odb::dbRow_destroy $row
}
set index 0
foreach row $rows {
  lassign $row y orient
  odb::dbRow_create [block] ROW_AON_$index $site $core_x0 $y $orient HORIZONTAL [expr {$strip_width / $site_width}] $site_width
  odb::dbRow_create [block] ROW_CORE_$index $site $switched_x0 $y $orient HORIZONTAL [expr {($core_x1 - $switched_x0) / $site_width}] $site_width
  incr index
}

# Fence the always-on unit
set region [odb::dbRegion_create [block] $aon_region_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $core_x0 $core_y0 $strip_x1 $core_y1
set group [odb::dbGroup_create $region $aon_region_name]
foreach inst [concat [aon_members] [dict keys $top_aon]] {
  $group addInst $inst
}
stage_log "always-on strip [dbu_um $strip_width] um wide, [llength [$group getInsts]] cells, [dict size $top_aon] of them from the top"

# Find the SRAMs by master, banks in name order
set descriptor [macros_of fakeram_256x64]
set link [macros_of fakeram7_256x32]
set queue_table [macros_of fakeram7_256x34]
set node [macros_of fakeram7_128x64]
foreach {kind count} [list descriptor 4 link 4 queue_table 1 node 2] {
  if {[llength [set $kind]] != $count} {
    fail "expected $count $kind SRAMs, found [llength [set $kind]]"
  }
}

# Lay out the columns from west to east
proc macro_width {inst} {
  return [[$inst getMaster] getWidth]
}
proc macro_height {inst} {
  return [[$inst getMaster] getHeight]
}
set snap_x [um 0.432]
set snap_y [um 2.16]
set table_width [expr {max([macro_width [lindex $queue_table 0]], [macro_width [lindex $node 0]])}]
set link_width [macro_width [lindex $link 0]]
set descriptor_width [macro_width [lindex $descriptor 0]]
set back [um $back_channel]
set fixed [expr {$table_width + 2 * $link_width + 2 * $descriptor_width + 2 * $back}]
set free [expr {$core_x1 - $switched_x0 - $fixed}]
set weight_sum [expr {[dict get $channel_weights decode] + [dict get $channel_weights hop] + [dict get $channel_weights desc]}]
foreach channel {decode hop desc} {
  set channel_width($channel) [expr {int($free * [dict get $channel_weights $channel] / $weight_sum)}]
}
set descriptor_east_x [expr {(($core_x1 - $descriptor_width - $core_x0) / $snap_x) * $snap_x + $core_x0}]
set table_x [expr {(($switched_x0 + $channel_width(decode) - $core_x0) / $snap_x) * $snap_x + $core_x0}]
set link_west_x [expr {$table_x + $table_width + $back}]
set link_east_x [expr {(($link_west_x + $link_width + $channel_width(hop) - $core_x0) / $snap_x) * $snap_x + $core_x0}]
set descriptor_west_x [expr {$link_east_x + $link_width + $back}]

proc place_stack {insts orients x width} {
  global core_y0 core_y1 snap_y stack_gap
  set total 0
  foreach inst $insts {
    set total [expr {$total + [macro_height $inst]}]
  }
  set total [expr {$total + ([llength $insts] - 1) * [um $stack_gap]}]

  # Snap to the die's own 2.16 um grid, not the core's, so that the M4 pins land on the M4 tracks
  set y [expr {(($core_y0 + $core_y1 - $total) / 2) / $snap_y * $snap_y}]
  foreach inst $insts orient $orients {
    $inst setOrient $orient

    # Line up the back edges, so that a narrower macro leaves its notch on the pin side
    if {$orient eq "MY"} {
      $inst setLocation $x $y
    } else {
      $inst setLocation [expr {$x + $width - [macro_width $inst]}] $y
    }
    $inst setPlacementStatus FIRM
    set y [expr {$y + [macro_height $inst] + [um $stack_gap]}]
  }
}

# Queue table over the two node halves, pins west towards the decoder and the tree walker
place_stack [concat $node $queue_table] {R0 R0 R0} $table_x $table_width

# Link banks 0 and 2 face east and 1 and 3 face west, across the walks and the arbiter
place_stack [list [lindex $link 0] [lindex $link 2]] {MY MY} $link_west_x $link_width
place_stack [list [lindex $link 1] [lindex $link 3]] {R0 R0} $link_east_x $link_width

# Descriptor banks face each other across their own channel
place_stack [list [lindex $descriptor 0] [lindex $descriptor 2]] {MY MY} $descriptor_west_x $descriptor_width
place_stack [list [lindex $descriptor 1] [lindex $descriptor 3]] {R0 R0} $descriptor_east_x $descriptor_width

# Block the back-to-back channels beside the stacks
proc stack_box {insts} {
  set box {}
  foreach inst $insts {
    set b [$inst getBBox]
    if {$box eq {}} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  return $box
}
set stacks [list [concat $node $queue_table] [list [lindex $link 0] [lindex $link 2]] \
  [list [lindex $link 1] [lindex $link 3]] [list [lindex $descriptor 0] [lindex $descriptor 2]]]
foreach {west east} $stacks {
  lassign [stack_box $west] west_x0 west_y0 west_x1 west_y1
  lassign [stack_box $east] east_x0 east_y0 east_x1 east_y1
  odb::dbBlockage_create [block] $west_x1 [expr {min($west_y0, $east_y0)}] $east_x0 [expr {max($west_y1, $east_y1)}]
}

# Place the signal pins on the west edge only, or where a level's pin file puts them
if {[info exists pin_file]} {
  source $pin_file
  set tech [ord::get_db_tech]
  foreach {name layer x0 y0 x1 y1} $fixed_pins {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "$name of [file tail $pin_file] is not a port"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      fail "[$bterm getName] has no place in [file tail $pin_file]"
    }
  }
  stage_log "[expr {[llength $fixed_pins] / 6}] pins placed from [file tail $pin_file]"
} else {
  place_pins -hor_layers [lsort -unique $pin_layers] -ver_layers M5 \
    -exclude top:* -exclude bottom:* -exclude right:* -corner_avoidance [expr {2 * $core_margin}]
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$macro_row_halo + $macro_pin_halo}] -halo_width_y $macro_row_halo

# Connect supplies and check
connect_supplies
check_supplies
check_macros

# Record the sizes
set report [open [file join $report_dir floorplan.rpt] w]
foreach {label value} [list \
  "standard cells (um2)" [format %.1f $cell_area] \
  "scan flops to swap" $flop_count \
  "scan swap growth (um2)" [format %.1f $scan_delta] \
  "repair allowance" $repair_allowance \
  "macros (um2)" [format %.1f $macro_area] \
  "target utilization" $target_utilization \
  "core area target (um2)" [format %.1f $core_area_target] \
  "die (um)" "[dbu_um $die_width] x [dbu_um $die_height]" \
  "core (um)" "[dbu_um $core_width] x [dbu_um $core_height]" \
  "always-on cells (um2)" [format %.1f $aon_area] \
  "port buffers" $port_buffer_count \
  "always-on with scan, end caps and port buffers (um2)" [format %.1f $aon_placed] \
  "strip width (um)" [dbu_um $strip_width] \
  "strip density" [format %.3f [expr {$aon_placed / ([dbu_um $strip_width] * [dbu_um $core_height])}]] \
  "decoder channel (um)" [format %.2f [dbu_um [expr {$table_x - $switched_x0}]]] \
  "hop channel (um)" [format %.2f [dbu_um [expr {$link_east_x - $link_west_x - $link_width}]]] \
  "descriptor channel (um)" [format %.2f [dbu_um [expr {$descriptor_east_x - $descriptor_west_x - $descriptor_width}]]] \
] {
  puts $report [format "%-42s %s" $label $value]
  stage_log [format "%-42s %s" $label $value]
}
foreach inst [design_macros] {
  set box [$inst getBBox]
  puts $report [format "%-42s %s %.3f %.3f" [$inst getName] [$inst getOrient] [dbu_um [$box xMin]] [dbu_um [$box yMin]]]
}
close $report

save_stage $stage
