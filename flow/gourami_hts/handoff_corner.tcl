# Hand-off views of one corner

source $::env(FLOW_SETUP)
set stage handoff
set corner $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set spef [file join $view_dir ${design}_$corner.spef]
set liberty [file join $view_dir ${design}_$corner.lib]

# Load this corner alone, so that no other corner's delays reach its view
set liberty_files [corner_liberty $corner]
read_stage_db [file rootname [file tail $::env(HANDOFF_DB)]]

# Extract the routed wires; the kit has one set of rules for every corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
stage_log "$corner parasitics in $spef"

# Write the timing view from the functional constraints without driving cells
set ::clock_tree_built 1
set sdc_files [list $::env(HANDOFF_MODEL_SDC)]
read_constraints
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $liberty
stage_log "$corner timing view in $liberty"

# Time the ports flat for the comparison with the view: port delays of 0 at the clock ports and no uncertainty,
# so that a port's slack gives its setup or hold constraint and an output's arrival its clock-to-output delay
source [file join $flow_dir .. scripts abstract_ports.tcl]
set_clock_uncertainty 0 [all_clocks]
compared_port_delays
write_port_timing [file join $work_dir flat_$corner.tsv]
stage_log "$corner flat port timing in [file join $work_dir flat_$corner.tsv]"
