# Port timing for the comparison of a timing view with the flat design

set compared_inputs {reg_clk {reg_req reg_we reg_addr[*] reg_wdata[*] periph_irq[*] pwr_iso_req}}
set compared_outputs {reg_clk {reg_ack reg_rdata[*] reg_status[*] pwr_iso_ack pwr_wake_req} sched_clk {core_irq[*]}}

proc compared_port_delays {} {
  foreach {clock ports} $::compared_inputs {
    set_input_delay 0 -clock $clock [get_ports $ports]
  }
  foreach {clock ports} $::compared_outputs {
    set_output_delay 0 -clock $clock [get_ports $ports]
  }
}

proc port_figure {port property} {
  set value [get_property $port $property]
  return [expr {$value eq "" || [string is alpha $value] ? "" : [format %.2f $value]}]
}

proc later {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  return [expr {max($a, $b)}]
}

proc earlier {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  return [expr {min($a, $b)}]
}

# Write, for each input, its setup and hold slack, and for each output its latest and earliest arrival, in ps
proc write_port_timing {file} {
  set out [open $file w]
  puts $out "port\tkind\tperiod\tmax\tmin"
  foreach {clock ports} $::compared_inputs {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $ports] {
      puts $out "[get_full_name $port]\tinput\t$period\t[port_figure $port slack_max]\t[port_figure $port slack_min]"
    }
  }
  foreach {clock ports} $::compared_outputs {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $ports] {
      set late [later [port_figure $port arrival_max_rise] [port_figure $port arrival_max_fall]]
      set early [earlier [port_figure $port arrival_min_rise] [port_figure $port arrival_min_fall]]
      puts $out "[get_full_name $port]\toutput\t$period\t$late\t$early"
    }
  }
  close $out
}
