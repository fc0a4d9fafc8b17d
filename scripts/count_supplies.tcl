# Cells by supply and region

source $::env(FLOW_SETUP)
set stage supplies
set check_stage $::env(CHECK_STAGE)
read_stage_db $check_stage

set strip [lindex [[aon_region] getBoundaries] 0]
if {$strip eq ""} {
  fail "no always-on region in $check_stage"
}

proc power_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "none" : [$net getName]}]
    }
  }
  return "none"
}

# Count every placed cell with a supply pin by domain, supply and side of the strip edge
set counts [dict create]
set faults {}
foreach inst [[block] getInsts] {
  set power [power_net $inst]
  if {$power eq "none"} {
    lappend faults "[$inst getName] has no supply"
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set in_strip [expr {[$box xMin] < [$strip xMax] && [$box xMax] > [$strip xMin] && [$box yMin] < [$strip yMax] && [$box yMax] > [$strip yMin]}]
  if {[in_core_module $name]} {
    set domain u_core
  } elseif {[in_aon_module $name] || [in_aon_group $inst]} {
    set domain u_aon
  } else {
    set domain other
  }
  set region [expr {$in_strip ? "strip" : "outside"}]
  dict incr counts "$domain $power $region"

  # A cell of u_core must be on the switched supply outside the strip, a cell of u_aon on the always-on supply inside it
  if {$domain eq "u_core" && ($power ne $core_power_net || $in_strip || [in_aon_group $inst])} {
    lappend faults "$name of $core_instance is on $power, $region"
  } elseif {$domain eq "u_aon" && ($power ne $aon_power_net || !$in_strip)} {
    lappend faults "$name of $aon_instance is on $power, $region"
  } elseif {$domain eq "other" && $power ne [expr {$in_strip ? $aon_power_net : $core_power_net}]} {
    lappend faults "$name is on $power, $region"
  }
}

set report [open [file join $report_dir supplies_$check_stage.rpt] w]
set header [format "%-8s %-8s %-8s %8s" domain supply region cells]
puts $header
puts $report $header
foreach key [lsort [dict keys $counts]] {
  set line [format "%-8s %-8s %-8s %8d" {*}$key [dict get $counts $key]]
  puts $line
  puts $report $line
}
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
  puts $report "  $fault"
}
set verdict [expr {[llength $faults] == 0 && [dict size $counts] > 0 ? "PASS" : "FAIL"}]
puts $report "$verdict supplies: [llength $faults] cells on the wrong supply or side"
close $report
if {$verdict ne "PASS"} {
  fail "[llength $faults] cells on the wrong supply or side of the strip in $check_stage"
}
puts "PASS supplies: every cell of $check_stage on its domain's supply and side"
