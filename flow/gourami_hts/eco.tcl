# Timing ECO on the routed design

source $::env(FLOW_SETUP)
set stage 7_eco

read_stage_db 7_route 1
set ::clock_tree_built 1
read_constraints
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Time on extracted wires
proc worst_slack_ps {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}
proc extract_wires {} {
  set spef [file join $::layout_dir $::stage.spef]
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}
extract_wires
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]
stage_log [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Count the pins over their slew, load or fanout limits, the test inputs' trees included
proc electrical_violations {} {
  set test_ports [get_ports $::test_ports]
  unset_case_analysis $test_ports
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set count [regexp -all {VIOLATED} [sta::redirect_string_end]]
  set_case_analysis 0 $test_ports
  return $count
}
set electrical [electrical_violations]
stage_log "$electrical pins over their slew, load or fanout limits"
set markers 0
set drc_report [file join $report_dir route_drc.rpt]
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
}

if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0 || $markers > 0} {

  # Note each cell's master, place and nets, to find what the repair touches, pin swaps included
  proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set placed_cells [instance_names]

  # Repair only what fails, limits and hold first, on the extracted wires
  global_route -start_incremental
  if {$electrical > 0} {
    repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  set joined [join_aon_buffers $placed_cells]
  stage_log "$joined new cells are in the always-on group"
  detailed_placement
  check_placement -verbose

  # Unroute every net on a new, resized or moved cell, so that the router takes them again
  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  stage_log "[dict size $touched] nets routed again"
  global_route -end_incremental

  set_thread_count $route_threads
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set_thread_count 4
  set markers [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
  stage_log "$markers routing violations left"

  # Save before the extraction, which drops the router's patches from the database
  connect_supplies
  check_supplies
  check_constrained
  save_stage $stage
  extract_wires
  stage_log [format "after the ECO: setup %.1f ps, hold %.1f ps, %d pins over their limits" [worst_slack_ps max] \
    [worst_slack_ps min] [electrical_violations]]
} else {

  # Pass the routed design on as it was read, since the extraction has dropped the router's patches from this copy
  stage_log "nothing to repair"
  foreach kind {odb def} {
    file copy -force [file join $layout_dir 7_route.$kind] [file join $layout_dir $stage.$kind]
  }
}
