# Gourami-HTS 937.5 MHz grade layout settings

source [file join [file dirname [info script]] .. gourami_hts setup.tcl]

# Floorplan
# The strip, like the outline, is the 800 MHz grade's, whatever this netlist's always-on area gives.
set aon_strip_width 13.23
# The signal pins stand where the 800 MHz grade has them, so that either grade fits the same top.
set pin_file [file join [file dirname [info script]] pins.tcl]
