# Port timing of a timing view

set corner $::env(HANDOFF_CORNER)
set design gourami_hts
set liberty [file join $::env(HANDOFF_DIR) ${design}_$corner.lib]
set work_dir $::env(HANDOFF_WORK)
source [file join [file dirname [info script]] abstract_ports.tcl]

read_liberty $liberty
set library [get_name [lindex [get_libs ${design}_[string tolower $corner]] 0]]

# Write a top that holds the view as its one instance, with the block's ports as buses
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins $library/$design/*] {
  set name [get_name $pin]
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict set widths $base [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
  } else {
    set base $name
    dict set widths $base 0
  }
  dict set directions $base [get_property $pin direction]
}
set wrapper [file join $work_dir view_top_$corner.v]
set out [open $wrapper w]
puts $out "module ${design}_top ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  set range [expr {$width > 0 ? " \[[expr {$width - 1}]:0\]" : ""}]
  puts $out "  [dict get $directions $base]$range $base;"
}
set connections [lmap base [dict keys $widths] {string cat "    .$base ($base)"}]
puts $out "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${design}_top

# Time the view with the clocks, loads and derates of the flat design
read_sdc [file join $work_dir sdc_view ${design}_view.sdc]
set_propagated_clock [all_clocks]
compared_port_delays
write_port_timing [file join $work_dir view_$corner.tsv]
puts "\[view\] $corner view port timing in [file join $work_dir view_$corner.tsv]"
