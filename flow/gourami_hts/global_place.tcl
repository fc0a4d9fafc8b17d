# Global placement

source $::env(FLOW_SETUP)
set stage 4_global

read_stage_db 3_grid
read_constraints
set grid_cells [instance_names]
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Give the buffers that timing-driven placement added their domain
set joined [join_aon_buffers $grid_cells]
stage_log "$joined new cells are in the always-on group"
connect_supplies
check_supplies
check_constrained
save_stage $stage
