# Gourami-HTS 937.5 MHz grade, crossings and asynchronous inputs

# Every Gray pointer, one-bit crossing and held word keeps the bound of the 800 MHz grade, one sched_clk period of
# the mode, in both directions. The read pointer can advance in consecutive sched_clk cycles, so a reg_clk bound
# would let the write side sample a pointer two steps apart.
source [file join [file dirname [info script]] .. gourami_hts_crossings.sdc]

# reg_rst_n gates the always-on outputs without passing the switched domain, so these reset-to-output paths take
# the bound of the always-on clock. The more specific exception replaces the sched_clk bound above.
set reset_bound [get_property [get_clocks reg_clk] period]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports {reg_ack pwr_wake_req}]
