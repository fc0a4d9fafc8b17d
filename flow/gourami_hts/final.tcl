# Fill and final views

source $::env(FLOW_SETUP)
set stage 8_final

read_stage_db 7_eco

# Fill every gap in the rows, decaps first, so that the wells and rails run unbroken
filler_placement $filler_cells
check_placement -verbose
connect_supplies
check_supplies

set fill_count 0
foreach inst [[block] getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    incr fill_count
  }
}
stage_log "$fill_count fill and decap cells"
save_stage $stage
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] [file join $layout_dir $stage.v]
