# Detailed routing

source $::env(FLOW_SETUP)
set stage 7_route

read_stage_db 7_groute
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set drc_report [file join $report_dir route_drc.rpt]
file delete $drc_report
set_thread_count $route_threads
detailed_route -output_drc $drc_report -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set_thread_count 4

# Count what the router left for the ECO stage
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
}
stage_log "$markers routing violations left"

connect_supplies
check_supplies
save_stage $stage
