# Global routing

source $::env(FLOW_SETUP)
set stage 7_groute

read_stage_db 6_clock 1
set ::clock_tree_built 1
read_constraints
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
set placed_cells [instance_names]

# Route on M2 to M7, clocks from M4 up, with room kept on the crowded lower layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed wire lengths, then route the changed nets again
global_route -start_incremental
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set joined [join_aon_buffers $placed_cells]
stage_log "$joined new cells are in the always-on group"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repaired.rpt]

# Check antennas, and repair where the rules are broken
set antenna_nets [check_antennas]
stage_log "$antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  if {[check_antennas] > 0} {
    fail "antenna violations remain after repair"
  }
}

connect_supplies
check_supplies
check_constrained

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage $stage
