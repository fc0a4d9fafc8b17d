# Slack by path group on a routed layout

source $::env(FLOW_SETUP)
set stage groups
set corner $::env(TIMING_CORNER)
set report_file $::env(TIMING_REPORT)
set near_ps [expr {[info exists ::env(TIMING_NEAR_PS)] ? $::env(TIMING_NEAR_PS) : 0.0}]

# Load one corner, as sign-off times it, with the extracted wires
set liberty_files [corner_liberty $corner]
read_libraries
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_constraints

# Name the group of a path from its ends
proc unit_of {name} {
  if {[regexp {^u_core/(u_[a-z0-9_]+|g_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^u_aon/} $name]} {
    return u_aon
  }
  return other
}

proc path_group {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  if {$start in {sched_rst_n reg_rst_n}} {
    return "reset paths"
  }
  if {[string match core_irq* $end]} {
    return "core_irq port budget"
  }
  if {$start_clock ne $end_clock} {
    return "crossings"
  }
  if {[string first / $end] < 0 || [string first / $start] < 0} {
    return "$end_clock ports"
  }
  if {[string match u_core/u_link_*.u_macro/* $start] && [string match u_core/u_link_*.u_macro/* $end]} {
    return "hop loop"
  }
  set unit [unit_of $end]
  switch -glob -- $unit {
    u_tree* { return "tree walker" }
    u_disp* { return "dispatch" }
    u_cmd* { return "decoder" }
    default { return "$end_clock $unit" }
  }
}

# Walk every endpoint once, worst first, for setup and for hold
set out [open $report_file w]
puts $out "corner $corner, constraints $sdc_files"
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $check paths"
  }
  set worst [dict create]
  set near [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set group [path_group $path]
    if {![dict exists $worst $group]} {
      dict set worst $group [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    if {$check eq "setup" && $slack < $near_ps} {
      set end_clock [get_property $path endpoint_clock]
      if {$end_clock ne "" && [get_name $end_clock] eq "sched_clk" && [get_property $path startpoint_clock] ne ""
          && [get_name [get_property $path startpoint_clock]] eq "sched_clk"} {
        dict incr near [unit_of [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  puts $out "\n$check, worst path of each group ([llength $paths] endpoints)"
  set rows {}
  dict for {group entry} $worst {
    lappend rows [list $group {*}$entry]
  }
  foreach row [lsort -real -index 1 $rows] {
    lassign $row group slack start end
    set line [format "%-28s %9.1f ps  %s -> %s" $group $slack $start $end]
    puts $out $line
    puts "\[groups\] $corner $check $line"
  }
  if {$check eq "setup" && $near_ps > 0} {
    set total 0
    puts $out "\nsched_clk endpoints with setup slack under [format %.1f $near_ps] ps, by unit"
    foreach unit [lsort [dict keys $near]] {
      puts $out [format "%-28s %6d" $unit [dict get $near $unit]]
      incr total [dict get $near $unit]
    }
    puts $out [format "%-28s %6d" total $total]
    puts "\[groups\] $corner sched_clk endpoints under [format %.1f $near_ps] ps: $total"
  }
}

# List the registers whose clock departs from their clock's mean arrival by more than the tree's skew limit,
# which only skew on purpose gives, with their hold slack
set skew_limit [expr {[info exists ::env(TIMING_SKEW_PS)] ? $::env(TIMING_SKEW_PS) : $clock_max_skew}]
foreach clock {sched_clk reg_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no registers on $clock"
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skewed {}
  foreach pin $pins arrival $arrivals {
    if {abs($arrival - $mean) > $skew_limit} {
      set cell [get_cells -of_objects $pin]
      set hold ""
      foreach data [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set slack [get_property $data slack_min]
        if {$slack ne "" && $slack ne "INF" && ($hold eq "" || $slack < $hold)} {
          set hold $slack
        }
      }
      lappend skewed [list [get_full_name $cell] [expr {$arrival - $mean}] $hold]
    }
  }
  puts $out [format "\n%s: %d registers, mean clock arrival %.1f ps, %d more than %.1f ps from it" $clock \
    [llength $pins] $mean [llength $skewed] $skew_limit]
  foreach entry [lsort -real -index 1 $skewed] {
    lassign $entry name offset hold
    puts $out [format "  %-60s %+7.1f ps  hold %s" $name $offset [expr {$hold eq "" ? "none" : [format "%.1f ps" $hold]}]]
  }
  puts "\[groups\] $corner $clock registers more than [format %.1f $skew_limit] ps off the mean: [llength $skewed]"
}
close $out
puts "\[groups\] report in $report_file"
