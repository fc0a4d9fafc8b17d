# Scan flop swap

source $::env(FLOW_SETUP)
set stage 2_scan

read_stage_db 1_floorplan

set scan_enable [[block] findNet $scan_enable_port]
if {$scan_enable eq "NULL" || [[block] findBTerm $scan_enable_port] eq "NULL"} {
  fail "no port $scan_enable_port"
}

# Swap every plain flop for its scan twin, keeping its name, nets and fence
set swapped 0
set flops {}
foreach inst [[block] getInsts] {
  if {[dict exists $scan_map [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster [dict get $scan_map [[$inst getMaster] getName]]]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # Tie the scan input to the flop's own data until the chains are stitched
  [$flop findITerm SI] connect [dict get $nets D]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
stage_log "swapped $swapped flops"

# Read the constraints on the swapped cells, because they name some flops
read_constraints

connect_supplies
check_supplies
check_constrained
save_stage $stage
