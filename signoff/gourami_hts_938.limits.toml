# Gourami-HTS hardware task scheduler, 937.5 MHz grade (one level, two supplies)
# Limits from the specification; implementation settings stay in signoff/gourami_hts_938.toml.
# Same RTL, outline and budgets as the 800 MHz grade; only the sched_clk period differs.

kind = "block"
kit = "asap7"

# Planned size: twice the specification's first estimate of 47,000 cells, as a ceiling
cells = 94000

# Corners: the kit's SS (0.63 V, 100 C), TT and FF, in the flavours used; 5% OCV is the default derate

[limits]
# Static IR drop is linear in current, so 3% at 1.25 times the peak workload is 2.4% at the peak workload itself.
# The workload that gives power must be the command storm (four walks busy, every SRAM accessed each cycle).
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

# 937.5 MHz, one eighth of the LPDDR5X 7500 MT/s data rate
[[timing.clock]]
name = ["sched_clk"]
modes = ["func", "off"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "off"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["sched_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Register port, on reg_clk; the bridge is adjacent

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_status"]
modes = ["func", "off"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Peripheral interrupts and power control, on reg_clk

[[timing.port]]
name = ["periph_irq", "pwr_*"]
modes = ["func", "off"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Per-core interrupts, on sched_clk; the cores are across the die

[[timing.port]]
name = ["core_irq"]
modes = ["func", "off"]
output_ns = [0.0, 0.68]
load_ff = 10.0

# Clock and reset pins

[[timing.port]]
name = ["sched_clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sched_rst_n", "reg_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# Throughput and latency, from the self-checking testbench's workload run

[[goal]]
figure = "bench_insert_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_signal_latency_excess_cycles"
max = 12

# Outline, fixed at RTL freeze: a 2:1 rectangle at 56% utilization, 272.16 x 136.08 um

[[goal]]
figure = "die_area_um2"
max = 37040

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
