# Power intent against the netlist, the grid and the specification

source $::env(FLOW_SETUP)
set stage upf
set check_db $::env(UPF_CHECK_DB)
set check_dir $::env(UPF_CHECK_DIR)
set spec_file [file join $flow_dir .. doc specification.rst]
if {[info exists ::env(UPF_CHECK_FILE)]} {
  set upf_file $::env(UPF_CHECK_FILE)
}
read_stage_db [file rootname [file tail $check_db]]

set results {}
set failures 0
proc verdict {name ok detail} {
  global results failures
  set line [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend results $line
  if {!$ok} {
    incr failures
  }
}

proc power_net_of {inst type} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $type} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "none" : [$net getName]}]
    }
  }
  return ""
}

# Read the power intent with the router
#
# The router takes every command of the file but set_isolation -instance, which names the clamps of the netlist as
# the isolation cells. Those lists are kept by the script, and every other command is recorded on its way to the
# router, so that the checks below compare the file with the design.
set upf_commands {}
set clamp_lists [dict create]
foreach command {create_power_domain create_supply_port create_supply_net set_domain_supply_net add_port_state create_pst \
    add_pst_state set_isolation} {
  rename $command router_$command
}
foreach command {create_power_domain create_supply_port create_supply_net set_domain_supply_net add_port_state create_pst \
    add_pst_state} {
  proc $command {args} [format {
    lappend ::upf_commands [list %1$s {*}$args]
    uplevel 1 [list router_%1$s {*}$args]
  } $command]
}
proc set_isolation {name args} {
  set at [lsearch -exact $args -instance]
  if {$at < 0} {
    lappend ::upf_commands [list set_isolation $name {*}$args]
    return [uplevel 1 [list router_set_isolation $name {*}$args]]
  }
  dict lappend ::clamp_lists $name {*}[lmap item [lindex $args $at+1] {lindex $item 0}]
}
read_upf -file $upf_file

proc option {command name} {
  set at [lsearch -exact $command $name]
  return [expr {$at < 0 ? "" : [lindex $command $at+1]}]
}
proc recorded {kind} {
  return [lsearch -all -inline -index 0 $::upf_commands $kind]
}

set domains [dict create]
foreach command [recorded create_power_domain] {
  dict set domains [lindex $command 1] elements [option $command -elements]
  dict set domains [lindex $command 1] scope [expr {[lsearch -exact $command -include_scope] >= 0}]
}
foreach command [recorded set_domain_supply_net] {
  dict set domains [lindex $command 1] power [option $command -primary_power_net]
  dict set domains [lindex $command 1] ground [option $command -primary_ground_net]
}
set supply_ports [lmap command [recorded create_supply_port] {lindex $command 1}]
set supply_nets [lsort -unique [lmap command [recorded create_supply_net] {lindex $command 1}]]
set router_domains [lmap domain [[block] getPowerDomains] {$domain getName}]
set router_isolations [lmap isolation [[block] getIsolations] {$isolation getName}]
set clamp_count [llength [concat {*}[dict values $clamp_lists]]]
verdict upf_read [expr {[lsort $router_domains] eq [lsort [dict keys $domains]] && [llength $router_domains] == 2 \
    && [lsort $router_isolations] eq [lsort [dict keys $clamp_lists]] && $clamp_count > 0}] \
  "router holds domains [lsort $router_domains] and isolations [lsort $router_isolations], $clamp_count clamps named by -instance"

# Give the supplies the voltages of their ON states in the file
set port_states [dict create]
foreach command [recorded add_port_state] {
  foreach at [lsearch -all -exact $command -state] {
    dict lappend port_states [lindex $command 1] [lindex $command $at+1]
  }
}
set nominal [dict create]
dict for {port states} $port_states {
  foreach state $states {
    lassign $state name value
    if {[string is double -strict $value]} {
      dict set nominal $port $value
      set_voltage -object_list $port $value
    }
  }
}
stage_log "supply voltages: $nominal"

# Check the domains against the specification's table of instances and supplies
set stream [open $spec_file r]
set spec [read $stream]
close $stream
set spec_supplies [dict create]
foreach {match instance supply} [regexp -all -inline {\* - ``(u_[a-z]+)``\s+- ``[a-z_]+``\s+- (VDD\w*)} $spec] {
  dict set spec_supplies $instance $supply
}
set spec_faults {}
dict for {instance supply} $spec_supplies {
  set found ""
  dict for {domain fields} $domains {
    if {$instance in [dict get $fields elements]} {
      set found $domain
    }
  }
  if {$found eq ""} {
    lappend spec_faults "$instance:no_domain"
  } elseif {[dict get $domains $found power] ne $supply} {
    lappend spec_faults "$instance:[dict get $domains $found power]_not_$supply"
  }
}
verdict spec_domains [expr {[dict size $spec_supplies] == 2 && [llength $spec_faults] == 0}] \
  "specification gives [dict size $spec_supplies] instances ($spec_supplies), [llength $spec_faults] faults $spec_faults"

# Check every cell of a domain's instances against the domain's supplies
set element_cells [dict create]
set domain_faults {}
set top_scope [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set power [power_net_of $inst POWER]
  set ground [power_net_of $inst GROUND]
  if {$power eq ""} {
    continue
  }
  set owner ""
  dict for {domain fields} $domains {
    foreach element [dict get $fields elements] {
      if {$element ne "." && [string match "$element/*" $name]} {
        set owner $domain
      }
    }
  }
  if {$owner eq ""} {
    dict incr top_scope $power
    continue
  }
  dict incr element_cells $owner
  if {$power ne [dict get $domains $owner power] || $ground ne [dict get $domains $owner ground]} {
    lappend domain_faults "$name:$power/$ground"
  }
}
verdict domains [expr {[dict size $element_cells] == [dict size $domains] && [llength $domain_faults] == 0}] \
  "cells by domain $element_cells, [llength $domain_faults] off their domain's supplies [lrange $domain_faults 0 3]"
stage_log "cells the layout added at the top scope, by supply: $top_scope"

# Check the supply nets and ports against the grid in the DEF
set def_file [file rootname $check_db].def
set stream [open $def_file r]
set section ""
set special [dict create]
set pins [dict create]
set current ""
while {[gets $stream line] >= 0} {
  if {[regexp {^(PINS|SPECIALNETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END SPECIALNETS} $line]} {
    break
  }
  if {[regexp {^END } $line]} {
    set section ""
    continue
  }
  if {$section eq "SPECIALNETS"} {
    if {[regexp {^\s+- (\S+)} $line -> current]} {
      dict set special $current {use "" wires 0}
    }
    if {[regexp {\+ USE (\w+)} $line -> use]} {
      dict set special $current use $use
    }
    if {[regexp {\+ (ROUTED|FIXED|COVER) } $line] || ([regexp {^\s+NEW } $line] && $current ne "")} {
      dict set special $current wires [expr {[dict get $special $current wires] + 1}]
    }
  } elseif {$section eq "PINS"} {
    if {[regexp {^\s+- (\S+) \+ NET (\S+)} $line -> pin net]} {
      set current ""
      if {[regexp {\+ USE (POWER|GROUND)} $line -> use]} {
        set current $net
        dict set pins $net use $use
      }
    }
    if {[regexp {\+ LAYER (\S+)} $line -> layer] && [dict exists $pins $current]} {
      dict lappend pins $current layers $layer
    }
  }
}
close $stream
set grid_faults {}
foreach net $supply_nets {
  set use [expr {$net in [lmap fields [dict values $domains] {dict get $fields ground}] ? "GROUND" : "POWER"}]
  if {![dict exists $special $net]} {
    lappend grid_faults "$net:not_in_def"
    continue
  }
  if {[dict get $special $net use] ne $use} {
    lappend grid_faults "$net:use_[dict get $special $net use]"
  }
  if {[dict get $special $net wires] == 0} {
    lappend grid_faults "$net:no_wires"
  }
  if {$net in $supply_ports && (![dict exists $pins $net] || [lsort -unique [dict get $pins $net layers]] ne "M9")} {
    lappend grid_faults "$net:pins"
  }
}
foreach net [dict keys $special] {
  if {$net ni $supply_nets} {
    lappend grid_faults "$net:not_in_upf"
  }
}
verdict grid [expr {[llength $supply_nets] > 0 && [llength $grid_faults] == 0}] \
  "supply nets $supply_nets in the DEF's special nets, wired, ports on M9: [llength $grid_faults] faults $grid_faults"

# Check the power states against the specification: the switched supply may be off, the always-on one never is,
# and every ON state is the specification's voltage
regexp {SS corner \(([0-9.]+) V} $spec -> spec_voltage
set switched [dict get $spec_supplies $core_instance]
set always_on [dict get $spec_supplies $aon_instance]
set state_faults {}
dict for {port states} $port_states {
  foreach state $states {
    lassign $state name value
    if {[string is double -strict $value] && $value != 0.0 && $value != $spec_voltage} {
      lappend state_faults "$port:$name:$value"
    }
  }
}
set off_states [dict create]
dict for {port states} $port_states {
  foreach state $states {
    if {[lindex $state 1] eq "off"} {
      dict set off_states $port [lindex $state 0]
    }
  }
}
if {![dict exists $off_states $switched] || [dict exists $off_states $always_on]} {
  lappend state_faults "off_states:[dict keys $off_states]"
}
set table [lindex [recorded create_pst] 0]
set table_supplies [option $table -supplies]
set rows [recorded add_pst_state]
set switched_values {}
foreach row $rows {
  set values [option $row -state]
  foreach supply $table_supplies value $values {
    if {$supply eq $always_on && [dict exists $off_states $always_on] && $value eq [dict get $off_states $always_on]} {
      lappend state_faults "[lindex $row 1]:${always_on}_off"
    }
    if {$supply eq $switched} {
      lappend switched_values $value
    }
  }
}
if {[llength [lsort -unique $switched_values]] != 2 || [lsort $table_supplies] ne [lsort $supply_ports]} {
  lappend state_faults "table:$table_supplies:$switched_values"
}
verdict power_states [expr {[info exists spec_voltage] && [llength $rows] > 0 && [llength $state_faults] == 0}] \
  "ON at [dict values $nominal] V against the specification's [expr {[info exists spec_voltage] ? $spec_voltage : "none"}] V, $switched may be off, [llength $rows] table rows, [llength $state_faults] faults $state_faults"

# Check the isolation: every signal from the switched supply into the always-on one ends at a clamp of the file
proc find_clamp {name} {
  set flat [string map {/ . \\ {}} $name]
  foreach candidate [list $flat [string map {. /} $flat] [regsub {^([^.]*)\.} $flat {\1/}]] {
    set inst [[block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return ""
}
set clamp_pins [dict create]
set clamp_faults {}

# An AND2 clamp holds 0, so each strategy must clamp to 0 on an enable of its own
foreach isolation [[block] getIsolations] {
  stage_log "[$isolation getName]: enable [$isolation getIsolationSignal], active [$isolation getIsolationSense], clamps to [$isolation getClampValue], location [$isolation getLocation]"
  if {[$isolation getClampValue] ne "0" || [$isolation getIsolationSignal] eq ""} {
    lappend clamp_faults "[$isolation getName]:clamp_value_[$isolation getClampValue]"
  }
}
dict for {strategy names} $clamp_lists {
  foreach name $names {
    set inst [find_clamp $name]
    if {$inst eq ""} {
      lappend clamp_faults "$name:missing"
      continue
    }
    set function [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/Y] 0] function]
    if {[string map {" " "" ( "" ) ""} $function] ne "A*B"} {
      lappend clamp_faults "$name:function_$function"
    }
    if {[power_net_of $inst POWER] ne $always_on || ![inside_aon_strip $inst]} {
      lappend clamp_faults "$name:outside_the_strip"
    }
    dict set clamp_pins [$inst getName] $strategy
  }
}

# Find every net from a cell on one supply to a cell or port on another. Ports belong to the top scope's domain, so
# they take its supply.
set top_power ""
dict for {domain fields} $domains {
  if {[dict get $fields scope]} {
    set top_power [dict get $fields power]
  }
}
set crossings 0
set bare {}
set clamped [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set source ""
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source $top_power
    } else {
      lappend loads [list port [$bterm getName] $top_power]
    }
  }
  foreach iterm [$net getITerms] {
    set supply [power_net_of [$iterm getInst] POWER]
    if {[$iterm isOutputSignal]} {
      set source $supply
    } elseif {[$iterm isInputSignal] && $supply ne ""} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $supply]
    }
  }
  set across [lsearch -all -inline -not -exact -index 2 $loads $source]
  if {$source eq "" || [llength $across] == 0} {
    continue
  }
  incr crossings
  if {$source ne $switched} {
    continue
  }
  set unclamped {}
  foreach load $across {
    lassign $load name pin
    if {$pin eq "A" && [dict exists $clamp_pins $name]} {
      dict set clamped $name [$net getName]
    } else {
      lappend unclamped [list $name $pin]
    }
  }
  if {[llength $unclamped] > 0} {
    lappend bare "[$net getName]<-$switched:$unclamped"
  }
}
verdict isolation [expr {$crossings > 0 && [llength $bare] == 0 && [llength $clamp_faults] == 0 \
    && [dict size $clamped] == $clamp_count}] \
  "$crossings crossings, [dict size $clamped] of $clamp_count clamps fed from $switched, [llength $bare] signals from $switched reach $always_on past the clamps [lrange $bare 0 3], [llength $clamp_faults] clamp faults [lrange $clamp_faults 0 3]"
foreach item [lrange $bare 4 end] {
  puts "  also $item"
}

# Write the report
set report [open [file join $check_dir check_upf.rpt] w]
puts $report $check_db
foreach line $results {
  puts $report $line
}
puts $report [expr {$failures == 0 ? "PASS upf: the power intent matches the design" : "FAIL upf: $failures rules broken"}]
close $report
if {$failures > 0} {
  fail "$failures power intent rules broken"
}
puts "PASS upf: the power intent matches the netlist, the grid and the specification"
