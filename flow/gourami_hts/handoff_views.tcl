# Netlists and abstract for the hand-off

source $::env(FLOW_SETUP)
set stage handoff
set view_dir $::env(HANDOFF_DIR)

read_stage_db [file rootname [file tail $::env(HANDOFF_DB)]]

# Write the logic netlist, and the netlist with supply connections, which keeps taps and fill for LVS
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] [file join $view_dir $design.v]
write_verilog -include_pwr_gnd [file join $view_dir ${design}_pg.v]
stage_log "netlists in $view_dir"

# Write the abstract with the block's own shapes, merged, as obstructions, so that the top reaches the west pins
# between them
write_abstract_lef [file join $view_dir $design.lef]
stage_log "abstract in [file join $view_dir $design.lef]"
