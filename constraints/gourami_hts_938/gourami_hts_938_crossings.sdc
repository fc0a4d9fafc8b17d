# Gourami-HTS 937.5 MHz grade, crossings and asynchronous inputs

# Every Gray pointer, one-bit crossing and held word keeps the bound of the 800 MHz grade, one sched_clk period of
# the mode, in both directions. The read pointer can advance in consecutive sched_clk cycles, so a reg_clk bound
# would let the write side sample a pointer two steps apart.
source [file join [file dirname [info script]] .. gourami_hts_crossings.sdc]
