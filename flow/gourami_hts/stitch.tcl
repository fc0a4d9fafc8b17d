# Scan chain stitching

source $::env(FLOW_SETUP)
set stage 4_stitch

read_stage_db 4_global

# Follow an input back through clock gates, buffers and inverters to its port
# An inverted signal comes back with a leading "~", so that such a clock or enable fails the checks below.
proc source_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return ""
}

# Find the output pin on a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Give an instance's centre, kept once computed
proc center {inst} {
  if {![info exists ::centers($inst)]} {
    set box [$inst getBBox]
    set ::centers($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $::centers($inst)
}

# Give a port's centre
proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure the Manhattan distance between two points
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Tell whether a flop is the first stage of a synchronizer
proc first_stage_of_synchronizer {name} {
  return [regexp {sync[^/]*\.stage1(\\?\[|\$|$)} $name]
}

# Order one half of a region in columns across its long axis, turning at the end of every column
proc serpentine {points ascending} {
  if {![llength $points]} {
    return {}
  }
  set us [lmap point $points {lindex $point 1}]
  set vs [lmap point $points {lindex $point 2}]
  set u_min [tcl::mathfunc::min {*}$us]
  set u_span [expr {[tcl::mathfunc::max {*}$us] - $u_min}]
  set v_span [expr {[tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs]}]

  # Pick the column width that balances the runs along a column against the steps across it
  set width [expr {sqrt(3.0 * max($u_span, 1) * max($v_span, 1) / [llength $points])}]
  set width [expr {max($width, [um 0.5])}]
  set columns [dict create]
  foreach point $points {
    dict lappend columns [expr {int(([lindex $point 1] - $u_min) / $width)}] $point
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# Make a closed tour of a region: out along one half of its long axis and back along the other
proc tour {flops} {
  set xs [lmap flop $flops {lindex [center $flop] 0}]
  set ys [lmap flop $flops {lindex [center $flop] 1}]
  set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points {}
  foreach flop $flops x $xs y $ys {
    if {$along_x} {
      lappend points [list $flop $x $y]
    } else {
      lappend points [list $flop $y $x]
    }
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set outward [serpentine [lrange $points 0 [expr {$half - 1}]] 1]
  set back [serpentine [lrange $points $half end] 0]
  return [lmap point [concat $outward $back] {lindex $point 0}]
}

# Open the tour where it comes closest to both pins, never behind a synchronizer's first stage
proc open_tour {tour start_point end_point} {
  set count [llength $tour]
  set places [lmap flop $tour {center $flop}]
  set best {}
  foreach direction {1 -1} {
    if {$direction < 0} {
      set tour [lreverse $tour]
      set places [lreverse $places]
    }
    for {set first 0} {$first < $count} {incr first} {
      set last [expr {($first + $count - 1) % $count}]
      if {[first_stage_of_synchronizer [[lindex $tour $last] getName]]} {
        continue
      }
      set cost [expr {[distance $start_point [lindex $places $first]] + [distance [lindex $places $last] $end_point]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $tour $first]
      }
    }
  }
  if {![llength $best]} {
    fail "every flop of a chain is the first stage of a synchronizer"
  }
  lassign $best cost tour first
  return [concat [lrange $tour $first end] [lrange $tour 0 [expr {$first - 1}]]]
}

# Trace a scan output back through buffers and the clamp to the pin that reads the RTL's tie cell
proc scan_out_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  set path {}
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      fail "[$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      if {$sink eq $bterm} {
        fail "[$bterm getName] is wired straight to a tie cell"
      }
      return [list $sink $net $path $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set sink [$inst findITerm A]
    } elseif {[regexp {^INV} $master]} {
      set sink [$inst findITerm A]
      incr inversions
    } elseif {[regexp {u_clamp\.g_bit\\?\[[0-9]+\\?\]\.u_and$} [$inst getName]]} {
      set sink [$inst findITerm A]
    } else {
      fail "[$bterm getName] is driven by [$inst getName] ($master), not by a tie cell"
    }
    lappend path [$inst getName]
    set net [$sink getNet]
    if {$net eq "NULL"} {
      fail "[$bterm getName] traces to an unconnected pin of [$inst getName]"
    }
  }
}

# Find the scan enable
set scan_enable [[block] findNet $scan_enable_port]
if {$scan_enable eq "NULL" || [[block] findBTerm $scan_enable_port] eq "NULL"} {
  fail "no port $scan_enable_port"
}

# Sort the scan flops by domain and clock
set scan_masters [lsort -unique [dict values $scan_map]]
set aon_clock reg_clk
set core_clock sched_clk
set core_instance u_core
set aon_flops {}
set core_flops {}
set strays {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  set clock [source_port [$inst findITerm CLK]]
  if {[in_aon_module [$inst getName]] && $clock eq $aon_clock} {
    lappend aon_flops $inst
  } elseif {[regexp "^$core_instance\[./\]" [$inst getName]] && $clock eq $core_clock} {
    lappend core_flops $inst
  } else {
    lappend strays "[$inst getName] on '$clock'"
  }
}
if {[llength $strays]} {
  puts [join [lrange $strays 0 19] "\n"]
  fail "[llength $strays] scan flops outside the two domains' clocks"
}
stage_log "[llength $aon_flops] always-on and [llength $core_flops] switched scan flops"

# Split the switched flops into bands of equal count from south to north
set core_chains 7
set placed [lmap flop $core_flops {concat [list $flop] [center $flop]}]
set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
set core_flops [lmap entry $placed {lindex $entry 0}]
set bands {}
set start 0
for {set band 0} {$band < $core_chains} {incr band} {
  set size [expr {[llength $core_flops] / $core_chains + ($band < [llength $core_flops] % $core_chains)}]
  lappend bands [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
}

# Give the bands to the switched chains in the order of their scan inputs along the edge
set scan_in_port scan_in
set scan_out_port scan_out
set core_ports {}
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set bterm [[block] findBTerm "$scan_in_port\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port $scan_in_port\[$chain\]"
  }
  lappend core_ports [list $chain [lindex [bterm_center $bterm] 1]]
}
set members [dict create 0 $aon_flops]
foreach port [lsort -integer -index 1 $core_ports] band $bands {
  dict set members [lindex $port 0] $band
}

# Stitch each chain
set chains {}
set removed {}
foreach chain [lsort -integer [dict keys $members]] {
  set flops [dict get $members $chain]
  set in_bterm [[block] findBTerm "$scan_in_port\[$chain\]"]
  set out_bterm [[block] findBTerm "$scan_out_port\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    fail "chain $chain has no scan ports"
  }
  if {![llength $flops]} {
    fail "chain $chain has no flops"
  }

  # Aim the chain's end at the clamp, or at the port where there is none
  lassign [scan_out_sink $out_bterm] sink tie_net out_path out_inversions
  set end_point [bterm_center $out_bterm]
  foreach name $out_path {
    if {[string match *u_clamp* $name]} {
      set end_point [center [[block] findInst $name]]
    }
  }
  set order [open_tour [tour $flops] [bterm_center $in_bterm] $end_point]

  # Link scan input to output, flop by flop
  set previous [$in_bterm getNet]
  set position 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set enable [$flop findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "scan_chain${chain}_link$position"]
      $output connect $previous
    }
    incr position
  }

  # Hand the last output to the scan output and drop the tie cell if nothing else reads it
  $sink disconnect
  $sink connect $previous
  if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    lappend removed [$tie getName]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # Measure the chain's wire by the distance between neighbours
  set wire [distance [bterm_center $in_bterm] [center [lindex $order 0]]]
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set wire [expr {$wire + [distance [center $a] [center $b]]}]
  }
  set wire [expr {$wire + [distance [center [lindex $order end]] $end_point]}]

  # Count the inversions, one for each flop's QN and any inverter on the way out
  set clock [expr {$chain == 0 ? $aon_clock : $core_clock}]
  set inversions [expr {[llength $order] + $out_inversions}]
  dict set chains $chain [dict create order $order clock $clock inversions $inversions wire [dbu_um $wire] \
    sink "[[$sink getInst] getName]/[[$sink getMTerm] getName]" path $out_path]
  stage_log [format "chain %d on %s: %d flops, %d inversions, %.0f um, out through %s" $chain $clock \
    [llength $order] $inversions [dbu_um $wire] [join $out_path {, }]]
}
if {[llength $removed]} {
  stage_log "removed tie cells [join $removed {, }]"
}

# Walk every chain again from its port to check the connections
set seen [dict create]
dict for {chain data} $chains {
  set net [[[block] findBTerm "$scan_in_port\[$chain\]"] getNet]
  set walked {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      fail "[$net getName] feeds [llength $next] scan inputs"
    }
    if {![llength $next]} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $chain loops at [$flop getName]"
    }
    dict set seen [$flop getName] $chain
    lappend walked $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$walked ne [dict get $data order]} {
    fail "chain $chain walks [llength $walked] flops, not the [llength [dict get $data order]] stitched"
  }
  set sink [dict get $data sink]
  set reads_sink 0
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $sink} {
      set reads_sink 1
    }
  }
  if {!$reads_sink} {
    fail "chain $chain does not end at $sink"
  }
  if {[first_stage_of_synchronizer [[lindex $walked end] getName]]} {
    fail "chain $chain ends on the synchronizer stage [[lindex $walked end] getName]"
  }
}

# Check that no scan flop is left out
set unchained 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $seen [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}

# Trace every enable pin back to the port, because timing-driven placement may have buffered the net already
set enables 0
foreach name [dict keys $seen] {
  if {[source_port [[[block] findInst $name] findITerm SE]] eq $scan_enable_port} {
    incr enables
  }
}
if {$enables != [dict size $seen]} {
  fail "$scan_enable_port reaches $enables of [dict size $seen] scan flops"
}
stage_log "[dict size $seen] scan flops in [dict size $chains] chains, every one on $scan_enable_port"

# Write the chain report
set chain_report [file join $report_dir scan_chains.txt]
set channel [open $chain_report w]
puts $channel "# Scan chains of $design"
puts $channel "# chain clock length inversions wire_um scan_in scan_out last_flop"
dict for {chain data} $chains {
  set order [dict get $data order]
  puts $channel [format "chain %d %s %d %d %.1f %s %s %s" $chain [dict get $data clock] [llength $order] \
    [dict get $data inversions] [dict get $data wire] "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]" \
    [[lindex $order end] getName]]
}
dict for {chain data} $chains {
  puts $channel ""
  puts $channel "order $chain"
  set position 0
  foreach flop [dict get $data order] {
    lassign [center $flop] x y
    puts $channel [format "%d %s %.3f %.3f" $position [$flop getName] [dbu_um $x] [dbu_um $y]]
    incr position
  }
}
close $channel
stage_log "chain report in $chain_report"

# Check the stitched design and save it
read_constraints
connect_supplies
check_supplies
check_constrained
save_stage $stage
write_verilog -remove_cells [list $tap_master] [file join $layout_dir $stage.v]
