# Gourami-HTS 937.5 MHz grade sign-off configuration

include = ["signoff/gourami_hts_938.limits.toml", "signoff/gourami_hts_shared.toml"]
design = "designs/gourami_hts_938.json"

[files]
synth = "build/gourami_hts_938/synth/gourami_hts.v"
def = "build/gourami_hts_938/layout/8_final.def"
gds = "build/gourami_hts_938/layout/8_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/gourami_hts_938/gourami_hts_938_func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/gourami_hts_938/gourami_hts_938_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gourami_hts_shift.sdc"]

# Power on the command storm

# At 937.5 MHz each fakeram view draws 2.52 mW with its clock running every sched_clk cycle, plus 0.13 mW of
# leakage. The top-ups bring each macro to the 800 MHz figures scaled to this clock, 3.52 mW (256x64) or 2.34 mW
# (the others), at the same shares of storm cycles as in the 800 MHz grade: descriptors 6.5%, link banks 93.5%,
# queue table 52%, nodes 26%. The link banks already draw 2.49 mW, so they get none.
[power]
workload = "test=workload"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"
macro_mw.fakeram_256x64 = 3.23
macro_mw.fakeram7_256x34 = 0.90
macro_mw.fakeram7_128x64 = 1.56

# Faults that the project's own checks must catch, planted at a release

[[fault]]
name = "clamp_enable_cut"
patch = "tests/cases/faults/clamp_enable_cut.patch"
command = "make LEVEL=gourami_hts_938 sim-poweroff"
says = "POWER-OFF FAIL"
release = true

[[fault]]
name = "clamp_enable_cut_netlist"
build = "make LEVEL=gourami_hts_938 fault-cut-clamp"
command = "make LEVEL=gourami_hts_938 built-sim-poweroff-netlist"
says = "POWER-OFF FAIL"
needs = ["build/gourami_hts_938/layout/8_final.v", "build/gourami_hts_938/layout/8_final.def"]
release = true

[[fault]]
name = "clamp_bypassed"
build = "make LEVEL=gourami_hts_938 fault-bypass-clamp"
command = "make LEVEL=gourami_hts_938 built-check-upf"
says = "power intent rules broken"
needs = ["build/gourami_hts_938/layout/8_final.odb"]
release = true

[[fault]]
name = "scan_chain_broken"
build = "make LEVEL=gourami_hts_938 fault-break-chain"
command = "make LEVEL=gourami_hts_938 built-sim-scan"
says = "scan_tb: FAIL"
needs = ["build/gourami_hts_938/layout/8_final.v", "build/gourami_hts_938/layout/reports/scan_chains.txt"]
release = true

[[fault]]
name = "pin_off_west_edge"
build = "make LEVEL=gourami_hts_938 fault-move-pin"
command = "make LEVEL=gourami_hts_938 built-check-floorplan"
says = "floorplan rules broken"
needs = ["build/gourami_hts_938/layout/5_place.odb"]
release = true

[[fault]]
name = "irq_reset_lost"
patch = "tests/cases/faults/irq_reset_lost.patch"
command = "make LEVEL=gourami_hts_938 sim-reset"
says = "RESET FAIL"
release = true
