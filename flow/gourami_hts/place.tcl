# Detailed placement

source $::env(FLOW_SETUP)
set stage 5_place

read_stage_db $place_input
read_constraints
set placed_cells [instance_names]
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Buffer every signal port. The ports under case analysis (scan_en, test_mode) are left out by buffer_ports, so
# they get theirs one by one.
buffer_ports -inputs -outputs
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [port_buffered $bterm]} {
    continue
  }
  if {[llength [get_clocks -quiet [$bterm getName]]] == 0} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name [$bterm getName]_buffer \
      -net_name [$bterm getName]_buffered
  }
}
set unbuffered {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [get_clocks -quiet [$bterm getName]]] == 0 && ![port_buffered $bterm]} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered] > 0} {
  fail "[llength $unbuffered] ports without a buffer: [lrange $unbuffered 0 4]"
}
stage_log "every signal port buffered"

# Buffer long nets such as the scan enable, then put new cells in the right domain
estimate_parasitics -placement
repair_limits
set joined [join_aon_buffers $placed_cells]
stage_log "$joined new cells are in the always-on group"

detailed_placement
check_placement -verbose
connect_supplies
check_supplies
check_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage $stage
write_verilog -remove_cells [list $tap_master] [file join $layout_dir $stage.v]
