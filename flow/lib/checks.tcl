# Stage checks

proc read_constraints {} {
  sta::redirect_string_begin
  set status [catch {
    foreach sdc $::sdc_files {
      read_sdc $sdc
    }
  } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    fail "constraints do not read: $message"
  }

  # Treat every warning as a constraint that matched nothing or was dropped
  set problems [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR|Warning|Error}]
  if {[llength $problems] > 0} {
    fail "[llength $problems] warnings while reading the constraints"
  }
  stage_log "constraints read cleanly from [llength $::sdc_files] files"
}

# Repair slew, load and fanout with the test inputs free. Case analysis holds them at 0 for timing, which also leaves
# their trees without a slew, so the repair would not see a weak scan-enable buffer.
proc repair_limits {args} {
  set test_ports [get_ports $::test_ports]
  unset_case_analysis $test_ports
  repair_design {*}$args
  set_case_analysis 0 $test_ports
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set log [sta::redirect_string_end]
  if {[string trim $log] ne ""} {
    puts $log
    fail "timing setup is incomplete (unconstrained endpoints, unclocked registers or loops)"
  }
  stage_log "every endpoint constrained"
}

proc check_macros {} {
  set core [[block] getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [design_macros]
  if {[llength $macros] == 0} {
    fail "no macros found"
  }
  set bad 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "  $name is not placed"
      incr bad
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "  $name lies outside the core"
      incr bad
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "  $name is off the manufacturing grid"
      incr bad
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "  $name is not fixed ([$inst getPlacementStatus])"
      incr bad
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "  $name overlaps [$other getName]"
        incr bad
      }
    }
  }
  if {$bad > 0} {
    fail "$bad illegal macro placements"
  }
  stage_log "[llength $macros] macros legal"
}

proc check_supplies {} {
  set bad 0
  set counts [dict create]
  foreach inst [[block] getInsts] {
    set expected [supply_of $inst]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? $expected : $::ground_net}]
      if {$net eq "NULL"} {
        if {$bad < 20} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr bad
      } elseif {[$net getName] ne $want} {
        if {$bad < 20} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $want"
        }
        incr bad
      } else {
        dict incr counts $want
      }
    }
  }
  if {$bad > 0} {
    fail "$bad supply pins unconnected or on the wrong net"
  }
  stage_log "supply pins connected: $counts"
}

# Mean late arrival of each clock at its registers, and the spread around it
proc register_clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc report_sram_clocks {} {
  foreach clock [lmap c [all_clocks] {get_name $c}] {
    set arrivals [register_clock_arrivals $clock]
    if {[llength $arrivals] == 0} {
      fail "no registers on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    stage_log [format "%s at %d registers: mean %.1f ps, %.1f to %+.1f ps about it" $clock [llength $arrivals] $mean \
      [expr {$low - $mean}] [expr {$high - $mean}]]
    set ::clock_mean($clock) $mean
  }
  set worst 0.0
  foreach inst [design_macros] {
    set pin [get_pins [$inst getName]/clk]
    set offset [expr {[get_property $pin arrival_max_rise] - $::clock_mean(sched_clk)}]
    puts [format "  %-40s %+.1f ps" [$inst getName] $offset]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  stage_log [format "SRAM clocks at most %+.1f ps from the sched_clk register mean" $worst]
}
