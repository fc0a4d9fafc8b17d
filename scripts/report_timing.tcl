# Timing summary of a layout stage

source $::env(FLOW_SETUP)
set stage report
set source_stage $::env(REPORT_STAGE)
set report_file [file join $report_dir timing_$source_stage.rpt]

read_stage_db $source_stage
read_constraints
source [file join $platform_dir setRC.tcl]
if {[info exists ::env(REPORT_PROPAGATED)] && $::env(REPORT_PROPAGATED)} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Sum the negative slack of each clock's endpoints
set lines {}
foreach clock {sched_clk reg_clk} {
  set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no timing paths in group $clock"
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  lappend lines [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d of %d" $clock $worst $total $failing [llength $paths]]
}

# Find the hop loop's worst path: link bank read data to a link bank address
set link_macros [get_cells -quiet u_core/u_link_*.u_macro]
if {[llength $link_macros] != 4} {
  fail "expected 4 link banks, found [llength $link_macros]"
}
set hop_paths [find_timing_paths -from $link_macros -to [get_pins -of_objects $link_macros -filter "direction == input"] -sort_by_slack -group_path_count 1]
if {[llength $hop_paths] == 0} {
  fail "no hop loop path found"
}
set hop_slack [get_property [lindex $hop_paths 0] slack]
lappend lines [format "hop loop   WNS %8.1f ps  (link bank read data to link bank inputs)" $hop_slack]

# Write the summary and the worst paths
set out [open $report_file w]
foreach line $lines {
  puts "\[timing\] $line"
  puts $out $line
}
close $out
report_checks -path_delay max -group_path_count 1 -path_group sched_clk -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -from $link_macros -to [get_pins -of_objects $link_macros -filter "direction == input"] -format full_clock_expanded -digits 1 >> $report_file
puts "\[timing\] report in $report_file"
