# Gourami-HTS sign-off configuration

include = ["signoff/gourami_hts.limits.toml", "signoff/gourami_hts_shared.toml"]
design = "design.json"

[files]
synth = "build/gourami_hts/synth/gourami_hts.v"
def = "build/gourami_hts/layout/8_final.def"
gds = "build/gourami_hts/layout/8_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/gourami_hts_func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/gourami_hts_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gourami_hts_shift.sdc"]

# Power on the command storm

# Each fakeram view draws 2.15 mW with its clock running every sched_clk cycle, plus 0.13 mW of leakage, and nothing
# for its other pins. The top-ups bring each macro to 3.0 mW (256x64) or 2.0 mW (the others) at the share of storm
# cycles in which it is accessed: descriptors 6.5%, link banks 93.5%, queue table 52%, nodes 26%. The link banks
# already draw 2.14 mW, so they get none.
[power]
workload = "test=workload"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"
macro_mw.fakeram_256x64 = 2.73
macro_mw.fakeram7_256x34 = 0.75
macro_mw.fakeram7_128x64 = 1.31

# Faults that the project's own checks must catch, planted at a release

[[fault]]
name = "clamp_enable_cut"
patch = "tests/cases/faults/clamp_enable_cut.patch"
command = "make sim-poweroff"
says = "POWER-OFF FAIL"
release = true

[[fault]]
name = "clamp_enable_cut_netlist"
build = "make fault-cut-clamp"
command = "make built-sim-poweroff-netlist"
says = "POWER-OFF FAIL"
needs = ["build/gourami_hts/layout/8_final.v", "build/gourami_hts/layout/8_final.def"]
release = true

[[fault]]
name = "clamp_bypassed"
build = "make fault-bypass-clamp"
command = "make built-check-upf"
says = "power intent rules broken"
needs = ["build/gourami_hts/layout/8_final.odb"]
release = true

[[fault]]
name = "scan_chain_broken"
build = "make fault-break-chain"
command = "make built-sim-scan"
says = "scan_tb: FAIL"
needs = ["build/gourami_hts/layout/8_final.v", "build/gourami_hts/layout/reports/scan_chains.txt"]
release = true

[[fault]]
name = "pin_off_west_edge"
build = "make fault-move-pin"
command = "make built-check-floorplan"
says = "floorplan rules broken"
needs = ["build/gourami_hts/layout/5_place.odb"]
release = true

[[fault]]
name = "irq_reset_lost"
patch = "tests/cases/faults/irq_reset_lost.patch"
command = "make sim-reset"
says = "RESET FAIL"
release = true
