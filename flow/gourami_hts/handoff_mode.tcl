# Constraints of one mode for the hand-off

source $::env(FLOW_SETUP)
set stage handoff
set mode $::env(HANDOFF_MODE)
set view_dir $::env(HANDOFF_DIR)

read_stage_db [file rootname [file tail $::env(HANDOFF_DB)]]
read_spef [file join $view_dir ${design}_SS.spef]

# Read the mode as the routed design is timed, so that each port delay names its reference register
set ::clock_tree_built 1
set sdc_files [list $::env(HANDOFF_MODE_SDC)]
read_constraints
write_sdc -map_hpins [file join $view_dir ${design}_$mode.sdc]
stage_log "$mode constraints in [file join $view_dir ${design}_$mode.sdc]"
