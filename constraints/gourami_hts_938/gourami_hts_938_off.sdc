# Gourami-HTS 937.5 MHz grade with VDD_SW off

# Clocks
create_clock -name sched_clk -period 1066.7 [get_ports sched_clk]
create_clock -name reg_clk -period 2500 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks sched_clk]
set_clock_uncertainty -setup 75 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks again when the file is read after the clock tree, because create_clock makes them ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test inputs at their functional values. Scan shift and the clamp override are both off while VDD_SW is off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Engage every clamp. The clamp enable flip-flop is set (QN low) from reset until the switched domain is ready,
# and VDD_SW may only be off while it is set, so no path through a clamp exists in this mode.
set_case_analysis 0 [get_pins u_aon/u_seq?u_clamp_flop?u_cell/QN]

# Environment, budgets and crossings of the 800 MHz grade, then this grade's crossing bounds
set grade_dir [file dirname [info script]]
source [file join $grade_dir .. gourami_hts_environment.sdc]
source [file join $grade_dir .. gourami_hts_ports.sdc]
source [file join $grade_dir .. gourami_hts_scan_ports.sdc]
source [file join $grade_dir gourami_hts_938_crossings.sdc]
