# Gourami-HTS 937.5 MHz grade layout settings

source [file join [file dirname [info script]] .. gourami_hts setup.tcl]

# Floorplan
# The strip, like the outline, is the 800 MHz grade's, whatever this netlist's always-on area gives.
set aon_strip_width 13.23
