# Floorplan and scan rules

source $::env(FLOW_SETUP)
set stage check
set check_stage $::env(CHECK_STAGE)
read_stage_db $check_stage

set results {}
set failures 0
proc verdict {name ok detail} {
  global results failures
  set line [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend results $line
  if {!$ok} {
    incr failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [[block] getCoreArea]
set die [[block] getDieArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set strip [box_list [lindex [[aon_region] getBoundaries] 0]]
lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
set aon_group [lindex [[aon_region] getGroups] 0]

# Check utilization
set used 0.0
set unplaced 0
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$used / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance && $unplaced == 0}] \
  [format "%.1f %% of the core, target %.0f %% within %.0f points, %d unplaced" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] $unplaced]

# Check the always-on strip: its density, and that each cell is on its own side
set strip_used 0.0
set misplaced {}
foreach inst [[block] getInsts] {
  set box [box_list [$inst getBBox]]
  set in_strip [overlaps $box $strip]
  set aon_cell [in_aon_group $inst]

  # Repair cells take their names from the hierarchy, so only registers and clamps are known by name
  if {[in_aon_module [$inst getName]] && !$aon_cell && ([regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [is_clamp $inst])} {
    lappend misplaced [$inst getName]
  }
  if {$in_strip} {
    set strip_used [expr {$strip_used + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  if {$aon_cell != $in_strip && [[$inst getMaster] getType] eq "CORE"} {
    lappend misplaced [$inst getName]
  }
}
set strip_density [expr {$strip_used / (($strip_x1 - $strip_x0) * double($strip_y1 - $strip_y0))}]
verdict strip_density [expr {$strip_density <= $aon_max_density}] \
  [format "%.1f %% of %.2f um x %.2f um, limit %.0f %%" [expr {100 * $strip_density}] [dbu_um [expr {$strip_x1 - $strip_x0}]] \
    [dbu_um [expr {$strip_y1 - $strip_y0}]] [expr {100 * $aon_max_density}]]
verdict strip_members [expr {[llength $misplaced] == 0}] "[llength $misplaced] cells on the wrong side of the strip edge [lrange $misplaced 0 4]"

# Check keep-outs: macro halos and placement blockages
set keepouts {}
set halo_x [um [expr {$macro_row_halo + $macro_pin_halo}]]
set halo_y [um $macro_row_halo]
foreach macro [design_macros] {
  lassign [box_list [$macro getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [box_list [$blockage getBBox]]
  }
}
set intruders {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0 && [llength $keepouts] > [llength [design_macros]]}] \
  "[llength $intruders] cells in [llength $keepouts] halos and blockages [lrange $intruders 0 4]"

# Check pins: signal pins on the west edge only, supply pins on the top layer
set signal_pins 0
set wrong_pins {}
foreach bterm [[block] getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_pins "[$bterm getName]:none"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        set ok [expr {$layer eq "M9"}]
      } else {
        incr signal_pins
        set ok [expr {[$box xMin] == [$die xMin] && $layer in $pin_layers}]
      }
      if {!$ok} {
        lappend wrong_pins "[$bterm getName]:$layer:[dbu_um [$box xMin]],[dbu_um [$box yMin]]"
      }
    }
  }
}
verdict pins [expr {[llength $wrong_pins] == 0 && $signal_pins > 0}] \
  "$signal_pins signal pin shapes on the west edge, [llength $wrong_pins] elsewhere [lrange $wrong_pins 0 4]"

# Check a level that keeps another level's pins against its pin file
if {[info exists pin_file]} {
  source $pin_file
  set moved {}
  foreach {name layer x0 y0 x1 y1} $fixed_pins {
    set bterm [[block] findBTerm $name]
    set found 0
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $x0 $y0 $x1 $y1]} {
            set found 1
          }
        }
      }
    }
    if {!$found} {
      lappend moved $name
    }
  }
  verdict pin_file [expr {[llength $moved] == 0 && [llength $fixed_pins] > 0}] \
    "[expr {[llength $fixed_pins] / 6}] pins of [file tail $pin_file], [llength $moved] moved [lrange $moved 0 4]"
}

# Check macro orientations and the west to east order
set plan [list \
  [concat [macros_of fakeram7_128x64] [macros_of fakeram7_256x34]] R0 \
  [list [lindex [macros_of fakeram7_256x32] 0] [lindex [macros_of fakeram7_256x32] 2]] MY \
  [list [lindex [macros_of fakeram7_256x32] 1] [lindex [macros_of fakeram7_256x32] 3]] R0 \
  [list [lindex [macros_of fakeram_256x64] 0] [lindex [macros_of fakeram_256x64] 2]] MY \
  [list [lindex [macros_of fakeram_256x64] 1] [lindex [macros_of fakeram_256x64] 3]] R0]
set wrong_macros {}
set previous_east $strip_x1
set planned 0
foreach {column orient} $plan {
  set west [$core xMax]
  set east [$core xMin]
  foreach macro $column {
    incr planned
    if {$macro eq "" || $macro eq "NULL"} {
      lappend wrong_macros missing
      continue
    }
    if {[$macro getOrient] ne $orient} {
      lappend wrong_macros "[$macro getName]:[$macro getOrient]"
    }
    set west [expr {min($west, [[$macro getBBox] xMin])}]
    set east [expr {max($east, [[$macro getBBox] xMax])}]
  }
  if {$west < $previous_east} {
    lappend wrong_macros "column of [[lindex $column 0] getName] out of order"
  }
  set previous_east $east
}
verdict macros [expr {[llength $wrong_macros] == 0 && $planned == 11 && [llength [design_macros]] == 11}] \
  "$planned SRAMs in five columns, [llength $wrong_macros] faults [lrange $wrong_macros 0 4]"

# Check the routing layer settings and any signal wiring
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set wiring_faults {}
foreach layer [list $min_signal_layer $max_signal_layer] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend wiring_faults "setting:$layer"
  }
}
foreach layer $pin_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend wiring_faults "pins:$layer"
  }
}
set wired 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getSWires]] > 0} {
    lappend wiring_faults "special:[$net getName]"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend wiring_faults "[$net getName]:[$layer getName]"
      break
    }
  }
}
verdict signal_layers [expr {[llength $wiring_faults] == 0}] \
  "$min_signal_layer to $max_signal_layer, $wired nets wired, [llength $wiring_faults] faults [lrange $wiring_faults 0 4]"

# Check the scan swap and the chains
set plain 0
set scan_flops 0
set chain_faults {}
set scan_port_net [[[block] findBTerm $scan_enable_port] getNet]
set scan_masters [lsort -unique [dict values $scan_map]]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Follow buffers back to the net that they copy
proc buffered_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName] -> level]} {
      return $level
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# Follow a scan input back through buffers and inverters to the flop or port that feeds it
proc chain_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::scan_masters $master] >= 0} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Follow buffers and inverter pairs back to the port
proc reaches_port {net port_net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $port_net} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return 0
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_map $master]} {
    incr plain
    continue
  }
  if {$master ni $scan_masters} {
    continue
  }
  incr scan_flops
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![reaches_port $enable $scan_port_net]} {
    lappend chain_faults "[$inst getName]:SE"
  }
  set scan_in [[$inst findITerm SI] getNet]
  set data [[$inst findITerm D] getNet]
  if {$scan_in eq "NULL"} {
    lappend chain_faults "[$inst getName]:SI"
  } elseif {$scan_stitched} {
    set source [chain_source $scan_in]
    if {$source eq ""} {
      lappend chain_faults "[$inst getName]:unstitched"
    } elseif {$source ne "port" && [in_aon_group $source] != [in_aon_group $inst]} {
      lappend chain_faults "[$inst getName]:domain"
    }
  } elseif {[buffered_root $scan_in] ne [buffered_root $data]} {
    lappend chain_faults "[$inst getName]:stitched"
  }
}
verdict scan [expr {$plain == 0 && $scan_flops > 0 && [llength $chain_faults] == 0}] \
  "$scan_flops scan flops, $plain plain flops left, chains [expr {$scan_stitched ? "stitched" : "not yet stitched"}], [llength $chain_faults] faults [lrange $chain_faults 0 4]"

# Check that always-on inputs come from always-on cells or ports, or from the switched domain into a clamp
set driver_faults {}
set aon_inputs 0
foreach inst [[block] getInsts] {
  if {![in_aon_group $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr aon_inputs
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [in_aon_group [$driver getInst]] || [is_clamp_data $iterm]} {
      continue
    }
    lappend driver_faults "[$inst getName]/[[$iterm getMTerm] getName]<-[[$driver getInst] getName]"
  }
}

# Check that every output port is driven from the always-on domain
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr aon_inputs
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "" && ![in_aon_group [$driver getInst]]} {
    lappend driver_faults "[$bterm getName]<-[[$driver getInst] getName]"
  }
}
verdict domain_drivers [expr {$aon_inputs > 0 && [llength $driver_faults] == 0}] \
  "$aon_inputs always-on inputs and output ports, [llength $driver_faults] driven from the switched domain outside a clamp [lrange $driver_faults 0 3]"

# Check that the power intent names cells that exist in the strip
set upf [interp create -safe]
foreach command {upf_version set_design_top create_supply_port create_supply_net connect_supply_net set_domain_supply_net \
    add_port_state create_pst add_pst_state set_isolation_control} {
  $upf alias $command list
}
set named_domains {}
set named_clamps {}
proc record_domain {name args} {
  global named_domains
  set index [lsearch $args -elements]
  lappend named_domains $name [lindex $args [expr {$index + 1}]]
}
proc record_isolation {name args} {
  global named_clamps
  set index [lsearch $args -instance]
  if {$index >= 0} {
    foreach item [lindex $args [expr {$index + 1}]] {
      lappend named_clamps [lindex $item 0]
    }
  }
}
$upf alias create_power_domain record_domain
$upf alias set_isolation record_isolation
set stream [open $upf_file r]
$upf eval [read $stream]
close $stream
interp delete $upf
set clamp_faults {}
foreach name $named_clamps {
  set flat [string map {/ . \\ {}} $name]
  set found ""
  foreach candidate [list $flat [string map {. /} $flat] [regsub {^([^.]*)\.} $flat {\1/}]] {
    set inst [[block] findInst $candidate]
    if {$inst ne "NULL"} {
      set found $inst
      break
    }
  }
  if {$found eq ""} {
    set escaped [string map {[ \\[ ] \\]} $flat]
    set inst [[block] findInst $escaped]
    if {$inst ne "NULL"} {
      set found $inst
    }
  }
  if {$found eq ""} {
    lappend clamp_faults "$name:missing"
  } elseif {![overlaps [box_list [$found getBBox]] $strip]} {
    lappend clamp_faults "$name:outside"
  }
}
verdict power_intent [expr {[llength $named_clamps] > 0 && [llength $clamp_faults] == 0 && [llength $named_domains] == 4}] \
  "[expr {[llength $named_domains] / 2}] domains, [llength $named_clamps] clamps named, [llength $clamp_faults] faults [lrange $clamp_faults 0 4]"

# Write the report
set report_file [file join $report_dir check_floorplan_$check_stage.rpt]
set report [open $report_file w]
puts $report "$check_stage"
foreach line $results {
  puts $report $line
}
close $report
if {$failures > 0} {
  file delete $report_file
  fail "$failures floorplan rules broken"
}
