# Gourami-HTS clock-domain crossings and asynchronous inputs

# sched_clk and reg_clk are asynchronous. Every path between them, and from the two reset inputs, is bounded to one
# sched_clk period of the mode from the launching clock pin with clock latency ignored, and has no hold check.
set crossing_bound [get_property [get_clocks sched_clk] period]

# Write side to switched domain

# FIFO write pointer, Gray coded into a two-stage synchronizer, so its bits must arrive within one period of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells u_core/u_cmd?u_queue?u_wptr_sync?stage1*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells u_core/u_cmd?u_queue?u_wptr_sync?stage1*] ;# asynchronous clocks

# FIFO word, held in storage from its write until after the write pointer that exposes it has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_aon/u_fifo?storage*] -to [get_clocks sched_clk]
set_false_path -hold -from [get_cells u_aon/u_fifo?storage*] -to [get_clocks sched_clk] ;# asynchronous clocks

# Response acknowledge toggle, one bit into a two-stage synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells u_core/u_cmd?u_ack_sync?stage1*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells u_core/u_cmd?u_ack_sync?stage1*] ;# asynchronous clocks

# Probe bit, one bit into a two-stage synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells u_core/u_probe_sync?stage1*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells u_core/u_probe_sync?stage1*] ;# asynchronous clocks

# Reset hold, the switched domain's only reset, into its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells u_core/u_reset_sync?stage1*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells u_core/u_reset_sync?stage1*] ;# asynchronous clocks

# Clamp controls. They open the clamps only after the switched domain has left reset with its read pointer at 0, and
# engage them before it is reset again, so the read pointer that selects the FIFO word is 0 on both sides of each
# change and core_irq is 0 from reset.
set clamp_controls [get_cells {u_aon/u_seq?u_clamp_flop?u_cell u_aon/u_seq?ready*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $clamp_controls -to [get_clocks sched_clk]
set_false_path -hold -from $clamp_controls -to [get_clocks sched_clk] ;# asynchronous clocks

# Switched domain to read side

# FIFO read pointer, Gray coded through its clamp into a two-stage synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sched_clk] -to [get_cells u_aon/u_fifo?u_rptr_sync?stage1*]
set_false_path -hold -from [get_clocks sched_clk] -to [get_cells u_aon/u_fifo?u_rptr_sync?stage1*] ;# asynchronous clocks

# Response toggle, through its clamp into a two-stage synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sched_clk] -to [get_cells u_aon/u_resp_sync?stage1*]
set_false_path -hold -from [get_clocks sched_clk] -to [get_cells u_aon/u_resp_sync?stage1*] ;# asynchronous clocks

# Response kind, status and data, held from the toggle until the acknowledge toggle returns.
set response [get_cells {u_core/u_cmd?resp_kind* u_core/u_cmd?resp_status* u_core/u_cmd?resp_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $response -to [get_clocks reg_clk]
set_false_path -hold -from $response -to [get_clocks reg_clk] ;# asynchronous clocks

# Ready echo and probe return, through their own clamp into a two-stage synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sched_clk] -to [get_cells u_aon/u_echo_sync?stage1*]
set_false_path -hold -from [get_clocks sched_clk] -to [get_cells u_aon/u_echo_sync?stage1*] ;# asynchronous clocks

# Reset inputs

# Start each reset on the clock of the domain that it resets, so that the timer sees its paths as constrained.
# The set_max_delay below replaces the setup check that this input delay gives.
set_input_delay {*}$sched_outside 0 [get_ports sched_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]

# sched_rst_n, into the always-on latch that it clears asynchronously. The sequencer reads the latch through a
# two-stage synchronizer and resets the switched domain by the reset hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports sched_rst_n]
set_false_path -hold -from [get_ports sched_rst_n] ;# asynchronous input

# reg_rst_n, into the asynchronous clear and set of the always-on reset synchronizer and the set of the clamp enable,
# and nowhere else. Its assertion reaches reg_ack, pwr_wake_req and the always-on registers only through the set arc
# of the synchronizer's second stage, which the timer does not follow.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n] ;# asynchronous input
