# Signal pin moved to the east edge

source $::env(FLOW_SETUP)
set stage fault
set pin_name $::env(FAULT_PIN)
set fault_stage $::env(FAULT_STAGE)
read_stage_db $fault_stage

# Find the pin and its shape on the west edge
set bterm [[block] findBTerm $pin_name]
if {$bterm eq "NULL"} {
  fail "no pin $pin_name"
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set west [dbu_um [$box xMin]]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set die [[block] getDieArea]

# Put the same shape at the same height on the east edge
set x [dbu_um [expr {[$die xMax] - $width / 2}]]
set y [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
place_pin -pin_name $pin_name -layer $layer -location [list $x $y] \
  -pin_size [list [dbu_um $width] [dbu_um $height]] -force_to_die_boundary
set moved [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
stage_log "$pin_name moved from x = $west to x = [dbu_um [$moved xMin]] on $layer"
save_stage $fault_stage
