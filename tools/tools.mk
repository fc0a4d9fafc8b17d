# Tool commands, synthesis and equivalence

# Tools
TOOL_THREADS := 4
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
ROUTER = $(LAYPNR) -no_init -no_splash -exit -threads $(TOOL_THREADS)
SIMULATOR = $(POPPY) sim

# Design description
DESIGN_JSON ?= design.json
design_json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
DESIGN_TOP := $(call design_json,d["top"])
DESIGN_RTL := $(call design_json," ".join(d["files"]))
DESIGN_INCLUDES := $(call design_json," ".join(d.get("inc") or []))
DESIGN_DEFINES := $(call design_json," ".join(d.get("defines") or []))
DESIGN_CLOCKS := $(call design_json," ".join(c["port"] for c in d["clocks"]))
DESIGN_RESETS := $(call design_json," ".join(r["port"] for r in [d["reset"]] + (d.get("more_resets") or [])))
DESIGN_MACROS := $(call design_json," ".join(d["macros"]))
DESIGN_SDC := $(call design_json," ".join(d["flow"]["sdc"]))
LEVEL ?= $(DESIGN_TOP)

# Libraries
# SS cells in three threshold voltages, the first of which gives the flip-flops.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT RVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_MACRO_LIBS = $(foreach macro,$(DESIGN_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# Synthesis
SYNTH_DIR ?= build/$(LEVEL)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC ?= $(firstword $(DESIGN_SDC))
SYNTH_RTL ?= $(DESIGN_RTL)
SYNTH_KEEP_MODULES ?= hts_aon hts_core
SYNTH_INPUTS = $(DESIGN_JSON) $(SYNTH_RTL) $(wildcard constraints/*.sdc) $(wildcard constraints/$(LEVEL)/*.sdc) tools/synth.tcl tools/tools.mk

# Rebuild only when the content of an input changes
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(DESIGN_TOP)" && test -n "$(SYNTH_RTL)" || { echo "synthesis: $(DESIGN_JSON) gives no top or RTL"; exit 1; }
	@echo "synthesis: $(DESIGN_TOP) from $(words $(SYNTH_RTL)) files, log in $(SYNTH_DIR)/synth.log"
	@rm -f $@
	@sha256sum $(SYNTH_RTL) > $(SYNTH_DIR)/rtl.sha256
	@{ SYNTH_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(SYNTH_RTL)" \
	   SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_DEFINES="$(DESIGN_DEFINES)" SYNTH_RESETS="$(DESIGN_RESETS)" \
	   SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_VT="$(SYNTH_VT)" \
	   SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) \
	   DESIGN_DIR=$(CURDIR)/constraints \
	   $(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl 2>&1; \
	   echo $$? > $(SYNTH_DIR)/synth.status; } | tee $(SYNTH_DIR)/synth.log | grep -E '^(synth:|ERROR|Warning: \[SDC|Note: \[FLOW-04)' || true
	@status=$$(cat $(SYNTH_DIR)/synth.status); if [ "$$status" != 0 ] || [ ! -s $@ ]; then \
	    rm -f $@; echo "synthesis: failed (exit $$status), see $(SYNTH_DIR)/synth.log"; exit 1; fi
	@sha256sum --quiet -c $(SYNTH_DIR)/rtl.sha256 || { rm -f $@; echo "synthesis: the RTL changed during the run"; exit 1; }
	@cat $(SYNTH_DIR)/synth_summary.txt

synth: $(SYNTH_NETLIST)

# Equivalence
# EQUIV_NETLIST may name a later netlist of the layout. With EQUIV_SCAN=1 scan_en is held at 0 and the scan outputs
# are taken off both designs, since the RTL has no chains.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_SCAN ?= 0
EQUIV_BUDGET_S ?= 3600
EQUIV_DIR ?= build/$(LEVEL)/equiv
EQUIV_SCAN_ARGS = $(if $(filter 1,$(EQUIV_SCAN)),--hold scan_en=0 --remove-port scan_out)

equiv: $(EQUIV_NETLIST)
	@test -n "$(DESIGN_TOP)" && test -n "$(SYNTH_RTL)" || { echo "equivalence: $(DESIGN_JSON) gives no top or RTL"; exit 1; }
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL, in $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@sha256sum --quiet -c $(SYNTH_DIR)/rtl.sha256 || { echo "equivalence: the RTL changed since synthesis"; exit 1; }
	@echo "equivalence: writing the reference"
	@$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) --all-boxes \
	    $(addprefix -I ,$(DESIGN_INCLUDES)) $(addprefix -D ,$(DESIGN_DEFINES)) \
	    $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) --threads $(TOOL_THREADS) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	@sha256sum --quiet -c $(SYNTH_DIR)/rtl.sha256 || { echo "equivalence: the RTL changed while the reference was written"; exit 1; }
	@python3 tools/equiv_job.py --dir $(EQUIV_DIR) --top $(DESIGN_TOP) --netlist $(EQUIV_NETLIST) \
	    --template tools/equiv_job.yaml $(if $(EQUIV_HINTS),--hints $(EQUIV_HINTS)) \
	    $(addprefix --clock ,$(DESIGN_CLOCKS)) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
	    $(EQUIV_SCAN_ARGS) --budget $(EQUIV_BUDGET_S) --threads $(TOOL_THREADS)
	@echo "equivalence: proving, log in $(EQUIV_DIR)/run.log"
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict' run.log; \
	    echo "equivalence: exit $$status (only 0 is a proof)"; exit $$status

FORCE:

.PHONY: synth equiv FORCE

# Leave the default goal to the including Makefile
.DEFAULT_GOAL :=
