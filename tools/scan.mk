# Scan shift simulation

LAYOUT_DIR ?= build/$(LEVEL)/layout
SCAN_NETLIST ?= $(LAYOUT_DIR)/4_stitch.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/reports/scan_chains.txt
SCAN_SIM_DIR ?= build/$(LEVEL)/scan_sim
SCAN_SEED ?= 1
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MACRO_MODELS = $(foreach macro,$(DESIGN_MACROS),rtl/macros/$(macro).sv)

# Shift every chain with the kit's cell models, without timing
sim-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) sim/scan_tb.sv scripts/scan_vectors.py
	@echo "scan simulation: $(SCAN_NETLIST), log in $(SCAN_SIM_DIR)/scan_sim.log"
	@rm -rf $(SCAN_SIM_DIR)
	@mkdir -p $(SCAN_SIM_DIR)
	@test -n "$(SCAN_CELL_MODELS)" || { echo "scan simulation: no cell models in $(FLOW_HOME)"; exit 1; }
	@python3 scripts/scan_vectors.py cells --out $(SCAN_SIM_DIR)/cells.v $(SCAN_CELL_MODELS)
	@python3 scripts/scan_vectors.py chains --report $(SCAN_CHAINS) --out $(SCAN_SIM_DIR)/scan_chains.svh
	@{ $(SIMULATOR) -nospecify --threads $(TOOL_THREADS) --seed $(SCAN_SEED) --top scan_tb -I $(SCAN_SIM_DIR) \
	    sim/scan_tb.sv $(SCAN_NETLIST) $(SCAN_SIM_DIR)/cells.v $(SCAN_MACRO_MODELS) 2>&1; \
	    echo $$? > $(SCAN_SIM_DIR)/scan_sim.status; } | tee $(SCAN_SIM_DIR)/scan_sim.log | grep -E '^scan_tb|ERROR|Error' || true
	@test "$$(cat $(SCAN_SIM_DIR)/scan_sim.status)" = 0 || { tail -5 $(SCAN_SIM_DIR)/scan_sim.log; exit 1; }
	@grep -q '^scan_tb: PASS' $(SCAN_SIM_DIR)/scan_sim.log

.PHONY: sim-scan
