# Gourami-HTS sign-off settings shared by both grades

# The flat layout of about 100,000 cells needs twice the tools' usual time
patience = 2

# SRAMs, with the project's models because the kit's OR a write into the old word

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

# The kit ships this one with a stub model only
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/macros/fakeram7_128x64.sv"]

# Test ports, in every mode: 40% of the chain clock's period each way

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# Functional ports in shift keep their functional share of the period

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_status"]
modes = ["shift"]
input_pct = [0.0, 36.0]
output_pct = [0.0, 36.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["periph_irq", "pwr_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["core_irq"]
modes = ["shift"]
output_pct = [0.0, 54.4]
load_ff = 10.0

# Crossings, as the specification's crossing table gives them

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/u_fifo*wptr_gray*"]
reason = "Gray-coded FIFO write pointer into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_aon/u_fifo*storage*"]
reason = "FIFO word held in storage and taken only once the synchronized write pointer shows it"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/resp_ack_toggle*"]
reason = "response acknowledge toggle into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/u_seq*probe*", "u_aon/u_seq*rst_hold*"]
reason = "probe bit, each value held until it has come back, and reset hold, each from a reg_clk flip-flop into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_aon/u_seq*u_clamp_flop*", "u_aon/u_seq*ready*"]
reason = "clamp controls change only while the read pointer is 0 on both sides of the clamp, and the FIFO word they select is taken only once the synchronized write pointer shows it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_cmd*fifo_rptr_gray*"]
gated_by = ["u_aon/u_seq*u_clamp_flop*", "u_aon/u_seq*ready*", "test_mode"]
reason = "Gray-coded FIFO read pointer through its clamp into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_cmd*resp_toggle*"]
gated_by = ["u_aon/u_seq*u_clamp_flop*", "u_aon/u_seq*ready*", "test_mode"]
reason = "response toggle through its clamp into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_cmd*resp_kind*", "u_core/u_cmd*resp_status*", "u_core/u_cmd*resp_data*"]
reason = "response held from its toggle until the acknowledge toggle returns, and captured on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/ready_echo*", "u_core/probe_return*"]
gated_by = ["u_aon/u_seq*u_clamp_flop*", "test_mode"]
reason = "ready echo and probe return, each from a sched_clk flip-flop through their own clamp into a two-stage synchronizer"

# Asynchronous inputs

[[crossing]]
scheme = "other"
from = ["sched_rst_n"]
to = ["u_aon/u_seq*u_reset_latch*"]
reason = "sched_rst_n reaches only this latch, which clears asynchronously so that a pulse of any length is kept, and which nothing but its own hold and a two-stage reg_clk synchronizer reads, so the switched domain is reset through the sequencer's reset hold"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_aon/u_seq*u_clamp_flop*"]
reason = "the clamp enable is set asynchronously so that the clamps hold from time 0 with no clock running"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "always-on reset, set at once and released through a two-stage reset synchronizer in the always-on domain"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held for a whole test, and 0 in functional operation"

# Scan is stitched after the first global placement

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"

# Power grid feeds

[power]
# Feed each rail at five points on each of its bump landing pads (16 x 16 um on M9, on the 50 um grid)
sources.VDD = [
  ["M9", 25, 75], ["M9", 19, 69], ["M9", 31, 69], ["M9", 19, 81], ["M9", 31, 81],
]
sources.VDD_SW = [
  ["M9", 25, 25], ["M9", 19, 19], ["M9", 31, 19], ["M9", 19, 31], ["M9", 31, 31],
  ["M9", 25, 125], ["M9", 19, 119], ["M9", 31, 119], ["M9", 19, 131], ["M9", 31, 131],
  ["M9", 75, 75], ["M9", 69, 69], ["M9", 81, 69], ["M9", 69, 81], ["M9", 81, 81],
  ["M9", 125, 25], ["M9", 119, 19], ["M9", 131, 19], ["M9", 119, 31], ["M9", 131, 31],
  ["M9", 125, 125], ["M9", 119, 119], ["M9", 131, 119], ["M9", 119, 131], ["M9", 131, 131],
  ["M9", 175, 75], ["M9", 169, 69], ["M9", 181, 69], ["M9", 169, 81], ["M9", 181, 81],
  ["M9", 225, 25], ["M9", 219, 19], ["M9", 231, 19], ["M9", 219, 31], ["M9", 231, 31],
  ["M9", 225, 125], ["M9", 219, 119], ["M9", 231, 119], ["M9", 219, 131], ["M9", 231, 131],
]
sources.VSS = [
  ["M9", 75, 25], ["M9", 69, 19], ["M9", 81, 19], ["M9", 69, 31], ["M9", 81, 31],
  ["M9", 75, 125], ["M9", 69, 119], ["M9", 81, 119], ["M9", 69, 131], ["M9", 81, 131],
  ["M9", 125, 75], ["M9", 119, 69], ["M9", 131, 69], ["M9", 119, 81], ["M9", 131, 81],
  ["M9", 175, 25], ["M9", 169, 19], ["M9", 181, 19], ["M9", 169, 31], ["M9", 181, 31],
  ["M9", 175, 125], ["M9", 169, 119], ["M9", 181, 119], ["M9", 169, 131], ["M9", 181, 131],
  ["M9", 225, 75], ["M9", 219, 69], ["M9", 231, 69], ["M9", 219, 81], ["M9", 231, 81],
]
