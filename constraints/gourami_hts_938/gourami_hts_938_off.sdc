# Gourami-HTS 937.5 MHz grade with VDD_SW off

# The grade's functional constraints, with the period set there
source [file join [file dirname [info script]] gourami_hts_938_func.sdc]

# Engage every clamp. The clamp enable flip-flop is set (QN low) from reset until the switched domain is ready,
# and VDD_SW may only be off while it is set, so no path through a clamp exists in this mode.
set_case_analysis 0 [get_pins u_aon/u_seq?u_clamp_flop?u_cell/QN]
