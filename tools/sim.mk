# Four-state simulations of the RTL

SIM_DIR ?= build/$(LEVEL)/sim
SIM_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_MACRO_MODELS = $(foreach macro,$(DESIGN_MACROS),rtl/macros/$(macro).sv)

# Run one bench of sim/ in four states and keep its log
define four_state_sim
	@echo "$(1) simulation: log in $(SIM_DIR)/$(1).log"
	@mkdir -p $(SIM_DIR)
	@{ $(SIMULATOR) --timescale 1ns/1ps --threads 1 --seed 1 --top $(2) sim/$(2).sv $(DESIGN_RTL) \
	    $(SIM_MACRO_MODELS) -v $(word 1,$(SIM_CELL_MODELS)) -v $(word 2,$(SIM_CELL_MODELS)) 2>&1; \
	    echo $$? > $(SIM_DIR)/$(1).status; } | tee $(SIM_DIR)/$(1).log | grep -E '^(power-off|reset|POWER-OFF|RESET)|ERROR|Error|error' || true
	@test "$$(cat $(SIM_DIR)/$(1).status)" = 0 || { tail -5 $(SIM_DIR)/$(1).log; exit 1; }
	@grep -q '^$(3) PASS' $(SIM_DIR)/$(1).log
endef

sim-reset: $(DESIGN_RTL) sim/reset_tb.sv
	$(call four_state_sim,reset,reset_tb,RESET)

# Power-off simulation, on the RTL and on a routed netlist
# scripts/poweroff_domain.py writes the forces on the switched domain and the clamp checks into the run's folder.
# On the RTL it reads two elaborations: the nets with every name of each bit, and the hierarchy with its ports.
POWEROFF_RTL ?= $(DESIGN_RTL)
POWEROFF_NETLIST ?= build/$(LEVEL)/layout/8_final.v
POWEROFF_DEF ?= $(POWEROFF_NETLIST:.v=.def)
POWEROFF_BENCH = tb/gourami_hts_regs_pkg.sv sim/poweroff_tb.sv
POWEROFF_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
POWEROFF_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

# Run the power-off bench in $(1) on the design files $(2) with simulator options $(3)
define poweroff_sim
	@{ $(SIMULATOR) --timescale 1ns/1ps --seed 1 --top poweroff_tb -I $(1) $(3) $(POWEROFF_BENCH) $(2) \
	    $(SIM_MACRO_MODELS) 2>&1; echo $$? > $(1)/poweroff.status; } | tee $(1)/poweroff.log \
	    | grep -E '^(power-off|poweroff_domain|POWER-OFF)|ERROR|Error|error' || true
	@test "$$(cat $(1)/poweroff.status)" = 0 || { tail -5 $(1)/poweroff.log; exit 1; }
	@grep -q '^POWER-OFF PASS' $(1)/poweroff.log
endef

sim-poweroff: $(POWEROFF_RTL) $(POWEROFF_BENCH) scripts/poweroff_domain.py
	@echo "power-off simulation of the RTL: log in $(SIM_DIR)/poweroff_rtl/poweroff.log"
	@rm -rf $(SIM_DIR)/poweroff_rtl
	@mkdir -p $(SIM_DIR)/poweroff_rtl
	@$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(POWEROFF_LIBERTY)) --all-boxes \
	    -o $(SIM_DIR)/poweroff_rtl/reference.v --json $(SIM_DIR)/poweroff_rtl/nets.json \
	    $(POWEROFF_RTL) $(SIM_MACRO_MODELS) > $(SIM_DIR)/poweroff_rtl/elaborate.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/poweroff_rtl/elaborate.log; exit 1; }
	@$(GATESYN) elab --top $(DESIGN_TOP) $(addprefix --lib ,$(POWEROFF_LIBERTY)) --keep-hier \
	    -o $(SIM_DIR)/poweroff_rtl/hierarchy.v $(POWEROFF_RTL) $(SIM_MACRO_MODELS) >> $(SIM_DIR)/poweroff_rtl/elaborate.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/poweroff_rtl/elaborate.log; exit 1; }
	@python3 scripts/poweroff_domain.py rtl --nets $(SIM_DIR)/poweroff_rtl/nets.json \
	    --hierarchy $(SIM_DIR)/poweroff_rtl/hierarchy.v --top $(DESIGN_TOP) --rtl $(POWEROFF_RTL) \
	    --out $(SIM_DIR)/poweroff_rtl/poweroff_domain.svh $(SIM_CELL_MODELS)
	$(call poweroff_sim,$(SIM_DIR)/poweroff_rtl,$(POWEROFF_RTL),--threads 1 -v $(word 1,$(SIM_CELL_MODELS)) \
	    -v $(word 2,$(SIM_CELL_MODELS)))

sim-poweroff-netlist: $(POWEROFF_NETLIST) $(POWEROFF_DEF) $(POWEROFF_BENCH) scripts/poweroff_domain.py scripts/scan_vectors.py
	@echo "power-off simulation of $(POWEROFF_NETLIST): log in $(SIM_DIR)/poweroff_netlist/poweroff.log"
	@rm -rf $(SIM_DIR)/poweroff_netlist
	@mkdir -p $(SIM_DIR)/poweroff_netlist
	@test -n "$(POWEROFF_CELL_MODELS)" || { echo "power-off simulation: no cell models in $(FLOW_HOME)"; exit 1; }
	@python3 scripts/scan_vectors.py cells --out $(SIM_DIR)/poweroff_netlist/cells.v $(POWEROFF_CELL_MODELS)
	@python3 scripts/poweroff_domain.py netlist --netlist $(POWEROFF_NETLIST) --def $(POWEROFF_DEF) \
	    --macro-models $(SIM_MACRO_MODELS) --out $(SIM_DIR)/poweroff_netlist/poweroff_domain.svh $(POWEROFF_CELL_MODELS)
	$(call poweroff_sim,$(SIM_DIR)/poweroff_netlist,$(POWEROFF_NETLIST) $(SIM_DIR)/poweroff_netlist/cells.v,\
	    -nospecify --threads $(TOOL_THREADS))

# Power run of the testbench from random register values, one run a seed
# The simulator's two-state mode draws a start value for every register of the design from the seed,
# and +seed sets the bench's own power-up timing.
SIM_POWERUP_SEEDS ?= $(shell seq 1 20)
BENCH_TOP := $(call design_json,d["bench"]["top"])
BENCH_FILES := $(call design_json," ".join(d["bench"]["files"]))

sim-powerup: $(DESIGN_RTL) $(BENCH_FILES)
	@echo "power-up simulation: $(words $(SIM_POWERUP_SEEDS)) seeds, logs in $(SIM_DIR)/powerup"
	@mkdir -p $(SIM_DIR)/powerup
	@failed=""; for seed in $(SIM_POWERUP_SEEDS); do \
	    log=$(SIM_DIR)/powerup/seed_$$seed.log; \
	    $(SIMULATOR) --timescale 1ns/1ps --threads 1 --seed $$seed --two-state=random:$$seed \
	        --two-state-module $(DESIGN_TOP) --top $(BENCH_TOP) $(BENCH_FILES) $(DESIGN_RTL) $(SIM_MACRO_MODELS) \
	        -v $(word 1,$(SIM_CELL_MODELS)) -v $(word 2,$(SIM_CELL_MODELS)) +test=power +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "power-up seed $$seed: PASS"; \
	    else \
	        echo "power-up seed $$seed: FAIL (exit $$status), log in $$log"; grep -m 3 '^ERROR' $$log; \
	        failed="$$failed $$seed"; \
	    fi; \
	done; \
	test -z "$$failed" || { echo "power-up simulation: seeds$$failed failed"; exit 1; }

.PHONY: sim-reset sim-poweroff sim-poweroff-netlist sim-powerup
