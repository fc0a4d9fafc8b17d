# Power domains and macros

proc design_macros {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc macros_of {master} {
  set found {}
  foreach inst [design_macros] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  set names [lsort -dictionary $found]
  set insts {}
  foreach name $names {
    lappend insts [[block] findInst $name]
  }
  return $insts
}

proc in_aon_module {name} {
  return [regexp "^$::aon_instance\[./\]" $name]
}

proc in_core_module {name} {
  return [regexp "^$::core_instance\[./\]" $name]
}

proc aon_region {} {
  return [[block] findRegion $::aon_region_name]
}

proc inside_aon_strip {inst} {
  set region [aon_region]
  if {$region eq "NULL" || ![$inst isPlaced]} {
    return 0
  }
  set box [$inst getBBox]
  foreach strip [$region getBoundaries] {
    if {[$box xMin] >= [$strip xMin] && [$box xMax] <= [$strip xMax] && [$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]} {
      return 1
    }
  }
  return 0
}

proc supply_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    if {[$group getName] eq $::aon_region_name} {
      return $::aon_power_net
    }
    return $::core_power_net
  }
  if {[inside_aon_strip $inst]} {
    return $::aon_power_net
  }
  return $::core_power_net
}

proc supply_net {name type} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

# Connect by script, because a region rule of the global connection leaves the region's cells on the first rule's net
proc connect_supplies {} {
  set nets [dict create]
  dict set nets $::aon_power_net [supply_net $::aon_power_net POWER]
  dict set nets $::core_power_net [supply_net $::core_power_net POWER]
  dict set nets $::ground_net [supply_net $::ground_net GROUND]
  foreach inst [[block] getInsts] {
    set power [supply_of $inst]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set net [dict get $nets $power]
      } elseif {$type eq "GROUND"} {
        set net [dict get $nets $::ground_net]
      } else {
        continue
      }
      if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        $iterm setSpecial
      }
    }
  }
}

proc aon_members {} {
  set members {}
  foreach inst [[block] getInsts] {
    if {[in_aon_module [$inst getName]]} {
      lappend members $inst
    }
  }
  return $members
}

proc is_clamp {inst} {
  return [regexp "^$::aon_instance\[./\]u_clamp" [$inst getName]]
}

proc in_aon_group {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq $::aon_region_name}]
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc signal_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        lappend loads port
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst && [$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

proc signal_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend drivers port
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

# The clamp's data input comes from the switched domain; its enable is an always-on input like any other
proc is_clamp_data {iterm} {
  return [expr {[is_clamp [$iterm getInst]] && [[$iterm getMTerm] getName] eq $::clamp_data_pin}]
}

proc in_aon_module_of {inst} {
  return [in_aon_module [$inst getName]]
}

# A cell outside both units belongs to the always-on domain when it is fed from a port or the always-on domain and
# feeds a port or an always-on input other than a clamp's data input, through other such cells or not. is_aon tells
# whether a cell of the units is always-on. The cells found are returned as a dict.
proc aon_candidates {cells is_aon} {
  set fed [dict create]
  set needed [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $cells {
      if {![dict exists $fed $inst]} {
        foreach driver [signal_drivers $inst] {
          if {$driver eq "port" || [{*}$is_aon $driver] || [dict exists $fed $driver]} {
            dict set fed $inst 1
            set changed 1
            break
          }
        }
      }
      if {![dict exists $needed $inst]} {
        foreach load [signal_loads $inst] {
          if {$load eq "port"} {
            set aon_load 1
          } else {
            set other [$load getInst]
            set aon_load [expr {([{*}$is_aon $other] && ![is_clamp_data $load]) || [dict exists $needed $other]}]
          }
          if {$aon_load} {
            dict set needed $inst 1
            set changed 1
            break
          }
        }
      }
    }
  }
  set aon [dict create]
  foreach inst $cells {
    if {[dict exists $fed $inst] && [dict exists $needed $inst]} {
      dict set aon $inst 1
    }
  }
  return $aon
}

# Cells that synthesis put at the top, outside both units, such as the inverters ahead of the output ports
proc top_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE" && ![in_aon_module $name] && ![in_core_module $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Follow a net back through buffers and inverters to the first cell with more inputs than one, or to a port
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Put each clamp's switched signal back on its data pin where repair swapped the two inputs. The AND2 computes the
# same either way, but the power intent, the domain rules and the power-off simulation name the data pin.
proc restore_clamp_pins {} {
  set restored 0
  foreach inst [[block] getInsts] {
    if {![is_clamp $inst]} {
      continue
    }
    set data [$inst findITerm $::clamp_data_pin]
    set enable ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $data} {
        set enable $iterm
      }
    }
    set data_net [$data getNet]
    set enable_net [$enable getNet]
    if {$data_net eq "NULL" || $enable_net eq "NULL"} {
      continue
    }
    set data_source [net_source $data_net]
    set enable_source [net_source $enable_net]
    if {$data_source ni {"" port} && [in_aon_module_of $data_source]
        && $enable_source ni {"" port} && ![in_aon_module_of $enable_source]} {
      $data disconnect
      $enable disconnect
      $data connect $enable_net
      $enable connect $data_net
      incr restored
    }
  }
  return $restored
}

# Repair buffers join no group, or the group of the strip they were put in. Each new cell is given its domain by the
# rule of aon_candidates, with the cells already in the strip's group as the always-on domain.
proc join_aon_buffers {existing} {
  set restored [restore_clamp_pins]
  if {$restored > 0} {
    stage_log "$restored clamps had their inputs swapped by repair, and got them back"
  }
  set group [lindex [[aon_region] getGroups] 0]
  set new {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $existing [$inst getName]]} {
      lappend new $inst
    }
  }
  set found [aon_candidates $new in_aon_group]
  set joined 0
  foreach inst $new {
    set aon [dict exists $found $inst]
    if {$aon && ![in_aon_group $inst]} {
      $group addInst $inst
    } elseif {!$aon && [in_aon_group $inst]} {
      $group removeInst $inst
    }
    name_for_domain $inst $aon
    incr joined $aon
  }
  return $joined
}

# Repair cells are named after the module of the net they were put on, which need not be their domain. Move such a
# name under the domain's own instance, so that a name never claims the other domain.
proc name_for_domain {inst aon} {
  set from [expr {$aon ? $::core_instance : $::aon_instance}]
  set to [expr {$aon ? $::aon_instance : $::core_instance}]
  if {![regsub "^$from/" [$inst getName] "$to/" name]} {
    return
  }
  set candidate $name
  set count 0
  while {[[block] findInst $candidate] ne "NULL"} {
    set candidate ${name}_$count
    incr count
  }
  $inst rename $candidate
}

# A port is buffered when its net joins it to exactly one buffer, driven by an output or driving an input
proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [regexp {^BUF} [$master getName]]
}
