# Early grid analysis

source $::env(FLOW_SETUP)
set stage ir

read_stage_db 3_grid

# Use the kit's sheet and cut resistances, since the platform gives M8 and M9 none
set tech [ord::get_db_tech]
dict for {layer ohms} $grid_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# Estimate logic power from cell area, and the SRAMs at their stated peak
set area [dict create $aon_power_net 0.0 $core_power_net 0.0]
set macro_watts 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set watts [expr {[dict get $sram_power_mw [$master getName]] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_watts [expr {$macro_watts + $watts}]
  } elseif {[$master getType] eq "CORE"} {
    set net [expr {[in_aon_module [$inst getName]] ? $aon_power_net : $core_power_net}]
    dict set area $net [expr {[dict get $area $net] + [$master getWidth] * [$master getHeight] * 1e-6}]
  }
}
set logic_area [expr {[dict get $area $aon_power_net] + [dict get $area $core_power_net]}]
set logic_watts [expr {$logic_area * $logic_power_density * 1e-3}]
stage_log [format "logic %.2f mW over %.0f um2 at %.4f mW/um2, SRAMs %.2f mW" \
  [expr {$logic_watts * 1e3}] $logic_area $logic_power_density [expr {$macro_watts * 1e3}]]

# Spread each domain's logic current evenly over its rows with load cells, which are not saved
set loads [dict create $aon_power_net {} $core_power_net {}]
set load_master [[ord::get_db] findMaster $tap_master]
set row_height [$load_master getHeight]
set x_step [um $ir_load_pitch]
set core [[block] getCoreArea]
set index 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$row getOrient] ne "R0" || (([$box yMin] - [$core yMin]) / $row_height) % 4 != 0} {
    continue
  }
  set spacing [$row getSpacing]
  for {set x [expr {[$core xMin] + $x_step / 2}]} {$x < [$core xMax]} {incr x $x_step} {
    set site_x [expr {(($x - [$box xMin]) / $spacing) * $spacing + [$box xMin]}]
    if {$site_x < [$box xMin] || $site_x + [$load_master getWidth] > [$box xMax]} {
      continue
    }
    set load [odb::dbInst_create [block] $load_master ir_load_[incr index]]
    $load setOrient R0
    $load setLocation $site_x [$box yMin]
    $load setPlacementStatus PLACED
    dict lappend loads [supply_of $load] $load
  }
}
connect_supplies
dict for {net members} $loads {
  set share [expr {$logic_watts * [dict get $area $net] / $logic_area / [llength $members]}]
  foreach load $members {
    set_pdnsim_inst_power -inst [$load getName] -power $share
  }
  stage_log "[llength $members] load points on $net"
}

# Feed each net at its own bump pads
proc write_sources {net volts} {
  set file [file join $::report_dir ir_$net.vsrc]
  set stream [open $file w]
  foreach bpin [[[block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [dbu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set size [dbu_um [expr {min([$box getDX], [$box getDY])}]]
      puts $stream "$x, $y, $size, $volts"
    }
  }
  close $stream
  return $file
}

set results {}
set failed 0
foreach {net volts} [list $core_power_net $supply_voltage $ground_net 0.0 $aon_power_net $supply_voltage] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file [file join $report_dir ir_$net.csv]
  analyze_power_grid -net $net -vsrc [write_sources $net $volts] -voltage_file $voltage_file
  set stream [open $voltage_file r]
  gets $stream header
  set columns [split $header ,]
  set voltage_column [lsearch -regexp $columns {(?i)voltage}]
  set worst 0.0
  set samples 0
  while {[gets $stream line] >= 0} {
    set value [lindex [split $line ,] $voltage_column]
    if {![string is double -strict $value]} {
      continue
    }
    set worst [expr {max($worst, abs($value - $volts))}]
    incr samples
  }
  close $stream
  if {$samples == 0} {
    fail "no voltages for $net"
  }
  set percent [expr {100.0 * $worst / $supply_voltage}]
  set verdict [expr {$percent <= $ir_limit_pct ? "meets" : "misses"}]
  if {$verdict eq "misses"} {
    incr failed
  }
  set bumps [llength [[[block] findBTerm $net] getBPins]]
  lappend results [format "%-8s %2d bumps  worst drop %6.2f mV  %5.2f %%  limit %.1f %%  %s" $net $bumps [expr {$worst * 1e3}] $percent $ir_limit_pct $verdict]
  stage_log [lindex $results end]
}

set report [open [file join $report_dir ir.rpt] w]
puts $report [format "logic %.2f mW at %.4f mW/um2, SRAMs %.2f mW, supply %.2f V" [expr {$logic_watts * 1e3}] $logic_power_density [expr {$macro_watts * 1e3}] $supply_voltage]
foreach line $results {
  puts $report $line
}
close $report
if {$failed > 0} {
  fail "$failed rails miss the drop limit at the peak estimate"
}
