# Clock trees

source $::env(FLOW_SETUP)
set stage 6_clock

read_stage_db 5_place 1
read_constraints
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
set placed_cells [instance_names]

# Price the tree on M5, since the platform's clock wire value is far above that layer's
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_max_skew

# Time with the trees from here on, so that the port budgets count from the mean register arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets

# Repair setup at the slow corner, then hold at both
estimate_parasitics -placement
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Put the reg_clk tree and the repair cells in their domains, then legalize
set joined [join_aon_buffers $placed_cells]
stage_log "$joined new cells are in the always-on group"
detailed_placement
check_placement -verbose
connect_supplies
check_supplies
check_constrained

estimate_parasitics -placement
report_clock_skew
report_sram_clocks
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage $stage
