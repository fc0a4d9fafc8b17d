# Gourami-HTS 937.5 MHz grade layout settings

source [file join [file dirname [info script]] .. gourami_hts setup.tcl]

# Floorplan
# The strip, like the outline, is the 800 MHz grade's, whatever this netlist's always-on area gives.
set aon_strip_width 13.23
# The signal pins stand where the 800 MHz grade has them, so that either grade fits the same top.
set pin_file [file join [file dirname [info script]] pins.tcl]

# Early grid analysis
# Logic and SRAM power scale with the clock: 3.52 mW for each 256x64 and 2.34 mW for each smaller SRAM.
set logic_power_density [expr {0.002 * 937.5 / 800.0}]
set sram_power_mw {fakeram_256x64 3.52 fakeram7_256x32 2.34 fakeram7_256x34 2.34 fakeram7_128x64 2.34}
