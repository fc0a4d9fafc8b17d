# Gourami-HTS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Level: gourami_hts is the 800 MHz grade, gourami_hts_938 the 937.5 MHz grade of the same RTL
LEVEL ?= gourami_hts
DESIGN := gourami_hts
DESIGN_JSON ?= $(if $(filter $(DESIGN),$(LEVEL)),design.json,designs/$(LEVEL).json)

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK) tools/scan.mk tools/sim.mk

FLOW_DIR := flow/$(LEVEL)
FLOW_SETUP := $(FLOW_DIR)/setup.tcl
LAYOUT_DIR ?= build/$(LEVEL)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(firstword $(DESIGN_SDC))
LAYOUT_SDC_FILES := $(wildcard constraints/*.sdc) $(wildcard constraints/$(LEVEL)/*.sdc)
LAYOUT_IMAGE ?= build/$(LEVEL)/$(DESIGN)_placed.png
ROUTED_IMAGE ?= build/$(LEVEL)/$(DESIGN)_routed.png
SIGNOFF_DIR ?= build/signoff/$(LEVEL)
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# Settings and procedures that every layout stage reads
# A grade's setup reads the 800 MHz setup first and changes only what differs.
FLOW_COMMON := $(sort flow/$(DESIGN)/setup.tcl $(FLOW_SETUP)) flow/$(DESIGN).upf $(sort $(wildcard flow/lib/*.tcl))
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) DESIGN_NETLIST=$(LAYOUT_NETLIST) DESIGN_SDC="$(LAYOUT_SDC)" FLOW_SETUP=$(FLOW_SETUP)

# A stage's script is the level's own where it has one, else the 800 MHz level's
stage_script = $(firstword $(wildcard $(FLOW_DIR)/$(1).tcl) flow/$(DESIGN)/$(1).tcl)

# Write a stage's input sums, touching the file only when they change
define input_sums
	@mkdir -p $(@D)/logs
	@{ sha256sum $(1); echo "netlist $(LAYOUT_NETLIST) sdc $(LAYOUT_SDC)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage and keep its log
define run_stage
	@echo "$(1): log in $(LAYOUT_DIR)/logs/$(2).log"
	@rm -f $(LAYOUT_DIR)/$(2).odb $(LAYOUT_DIR)/$(2).def
	@$(LAYOUT_ENV) $(ROUTER) $(3) 2>&1 | tee $(LAYOUT_DIR)/logs/$(2).log | grep -E '^\[[0-9]_|^FAIL' \
	    || { tail -20 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
	@test -s $(LAYOUT_DIR)/$(2).odb && test -s $(LAYOUT_DIR)/$(2).def
endef

# Floorplan
$(LAYOUT_DIR)/1_floorplan.sums: $(LAYOUT_NETLIST) FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,floorplan) $(wildcard $(FLOW_DIR)/pins.tcl) $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sums
	$(call run_stage,floorplan,1_floorplan,$(call stage_script,floorplan))

# Write a level's pin file from another level's floorplan, so that both keep the same pins
PIN_SOURCE_DEF ?= build/$(DESIGN)/layout/1_floorplan.def
pins: scripts/pins_from_def.py
	python3 scripts/pins_from_def.py $(PIN_SOURCE_DEF) --out $(FLOW_DIR)/pins.tcl

# Scan flop swap
$(LAYOUT_DIR)/2_scan.sums: $(LAYOUT_DIR)/1_floorplan.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,scan) $<)

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/2_scan.sums | $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_stage,scan,2_scan,$(call stage_script,scan))

# Power grid
$(LAYOUT_DIR)/3_grid.sums: $(LAYOUT_DIR)/2_scan.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,pdn) $<)

$(LAYOUT_DIR)/3_grid.odb: $(LAYOUT_DIR)/3_grid.sums | $(LAYOUT_DIR)/2_scan.odb
	$(call run_stage,grid,3_grid,$(call stage_script,pdn))

# Early grid analysis with estimated currents
$(LAYOUT_DIR)/reports/ir.rpt: $(LAYOUT_DIR)/3_grid.sums scripts/grid_ir.tcl | $(LAYOUT_DIR)/3_grid.odb
	@echo "grid analysis: log in $(LAYOUT_DIR)/logs/ir.log"
	@rm -f $@
	@$(LAYOUT_ENV) $(ROUTER) scripts/grid_ir.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/ir.log | grep -E '^\[ir\]|^FAIL' \
	    || { tail -20 $(LAYOUT_DIR)/logs/ir.log; exit 1; }
	@test -s $@

# Global placement
$(LAYOUT_DIR)/4_global.sums: $(LAYOUT_DIR)/3_grid.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,global_place) $<)

$(LAYOUT_DIR)/4_global.odb: $(LAYOUT_DIR)/4_global.sums | $(LAYOUT_DIR)/3_grid.odb
	$(call run_stage,global placement,4_global,$(call stage_script,global_place))

# Scan chains, stitched by location
include flow/$(DESIGN)/stitch.mk

# Repair and detailed placement
$(LAYOUT_DIR)/5_place.sums: $(LAYOUT_DIR)/4_stitch.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,place) $<)

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/5_place.sums | $(LAYOUT_DIR)/4_stitch.odb
	$(call run_stage,detailed placement,5_place,$(call stage_script,place))

# Clock trees
$(LAYOUT_DIR)/6_clock.sums: $(LAYOUT_DIR)/5_place.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,clock) $<)

$(LAYOUT_DIR)/6_clock.odb: $(LAYOUT_DIR)/6_clock.sums | $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/reports/supplies_5_place.rpt
	$(call run_stage,clock tree,6_clock,$(call stage_script,clock))

# Global routing and repair on the routed lengths
$(LAYOUT_DIR)/7_groute.sums: $(LAYOUT_DIR)/6_clock.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,global_route) $<)

$(LAYOUT_DIR)/7_groute.odb: $(LAYOUT_DIR)/7_groute.sums | $(LAYOUT_DIR)/6_clock.odb $(LAYOUT_DIR)/reports/supplies_6_clock.rpt
	$(call run_stage,global routing,7_groute,$(call stage_script,global_route))

# Detailed routing
$(LAYOUT_DIR)/7_route.sums: $(LAYOUT_DIR)/7_groute.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,route) $<)

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/7_route.sums | $(LAYOUT_DIR)/7_groute.odb $(LAYOUT_DIR)/reports/supplies_7_groute.rpt
	$(call run_stage,detailed routing,7_route,$(call stage_script,route))

# Repair of the last violations on the routed design
$(LAYOUT_DIR)/7_eco.sums: $(LAYOUT_DIR)/7_route.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,eco) $<)

$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/7_eco.sums | $(LAYOUT_DIR)/7_route.odb $(LAYOUT_DIR)/reports/supplies_7_route.rpt
	$(call run_stage,routed repair,7_eco,$(call stage_script,eco))

# Fill, final database, DEF and netlist
$(LAYOUT_DIR)/8_final.sums: $(LAYOUT_DIR)/7_eco.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,final) $<)

$(LAYOUT_DIR)/8_final.odb: $(LAYOUT_DIR)/8_final.sums | $(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/reports/supplies_7_eco.rpt
	@rm -f $(LAYOUT_DIR)/8_final.v
	$(call run_stage,final,8_final,$(call stage_script,final))
	@test -s $(LAYOUT_DIR)/8_final.v

$(LAYOUT_DIR)/8_final.def $(LAYOUT_DIR)/8_final.v: $(LAYOUT_DIR)/8_final.odb ;

# Layout stream: the DEF with the cells' own layouts, merged by KLayout with the platform's layer map
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(DESIGN_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/8_final.gds: $(LAYOUT_DIR)/8_final.sums scripts/def_to_gds.py | $(LAYOUT_DIR)/8_final.odb \
    $(LAYOUT_DIR)/reports/supplies_8_final.rpt
	@echo "layout stream: log in $(LAYOUT_DIR)/logs/gds.log"
	@rm -f $@
	@klayout -zz -r scripts/def_to_gds.py -rd def=$(LAYOUT_DIR)/8_final.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd black_boxes="$(DESIGN_MACROS)" \
	    > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	@grep '^def_to_gds' $(LAYOUT_DIR)/logs/gds.log
	@test -s $@

# Cells by supply and region, after each stage from placement on; each later stage waits for the count of the one before
SUPPLY_STAGES := 5_place 6_clock 7_groute 7_route 7_eco 8_final

$(LAYOUT_DIR)/reports/supplies_%.rpt: $(LAYOUT_DIR)/%.sums scripts/count_supplies.tcl | $(LAYOUT_DIR)/%.odb
	@echo "supply count on $*: log in $(LAYOUT_DIR)/logs/supplies_$*.log"
	@rm -f $@
	@$(LAYOUT_ENV) CHECK_STAGE=$* $(ROUTER) scripts/count_supplies.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/supplies_$*.log \
	    | grep -E '^(PASS|FAIL|domain|u_|other|  )' || { tail -20 $(LAYOUT_DIR)/logs/supplies_$*.log; exit 1; }
	@grep -q '^PASS' $@

# Floorplan and scan rules on the placed design, and again on the routed one, which has the tree and repair buffers
$(LAYOUT_DIR)/reports/check_floorplan_%.rpt: $(LAYOUT_DIR)/%.sums scripts/check_floorplan.tcl | $(LAYOUT_DIR)/%.odb
	@echo "floorplan check on $*: log in $(LAYOUT_DIR)/logs/check_floorplan_$*.log"
	@rm -f $@
	@$(LAYOUT_ENV) CHECK_STAGE=$* $(ROUTER) scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/check_floorplan_$*.log \
	    | grep -E '^(PASS|FAIL|  )' || { tail -20 $(LAYOUT_DIR)/logs/check_floorplan_$*.log; exit 1; }
	@test -s $@

# Views for the chip's integration
include flow/handoff.mk

# Faults that the sign-off plants in a copy
include tests/cases/faults/faults.mk

# Pictures of the placed and routed design, drawn by the open tool from the DEF
$(LAYOUT_IMAGE): $(LAYOUT_DIR)/5_place.sums scripts/layout_image.tcl | $(LAYOUT_DIR)/5_place.odb
	@mkdir -p $(@D)
	LAYOUT_DEF=$(LAYOUT_DIR)/5_place.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads $(TOOL_THREADS) scripts/layout_image.tcl > $(LAYOUT_DIR)/logs/image.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/image.log; exit 1; }
	@test -s $@

$(ROUTED_IMAGE): $(LAYOUT_DIR)/8_final.sums scripts/layout_image.tcl | $(LAYOUT_DIR)/8_final.odb
	@mkdir -p $(@D)
	LAYOUT_DEF=$(LAYOUT_DIR)/8_final.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads $(TOOL_THREADS) scripts/layout_image.tcl > $(LAYOUT_DIR)/logs/image_routed.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/image_routed.log; exit 1; }
	@test -s $@

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
grid: $(LAYOUT_DIR)/3_grid.odb
ir: $(LAYOUT_DIR)/reports/ir.rpt
global: $(LAYOUT_DIR)/4_global.odb
place: $(LAYOUT_DIR)/5_place.odb
clock: $(LAYOUT_DIR)/6_clock.odb
groute: $(LAYOUT_DIR)/7_groute.odb
route: $(LAYOUT_DIR)/7_route.odb
eco: $(LAYOUT_DIR)/7_eco.odb
final: $(LAYOUT_DIR)/8_final.odb
gds: $(LAYOUT_DIR)/8_final.gds
check-floorplan: $(LAYOUT_DIR)/reports/check_floorplan_5_place.rpt
check-floorplan-routed: $(LAYOUT_DIR)/reports/check_floorplan_7_eco.rpt
check-supplies: $(foreach stage,$(SUPPLY_STAGES),$(LAYOUT_DIR)/reports/supplies_$(stage).rpt)
image: $(LAYOUT_IMAGE)
image-routed: $(ROUTED_IMAGE)

# Timing summary of a stage: slack per clock and the hop loop
REPORT_STAGE ?= 5_place
report-timing: $(LAYOUT_DIR)/$(REPORT_STAGE).odb scripts/report_timing.tcl
	@$(LAYOUT_ENV) REPORT_STAGE=$(REPORT_STAGE) $(ROUTER) scripts/report_timing.tcl 2>&1 \
	    | tee $(LAYOUT_DIR)/logs/report_timing_$(REPORT_STAGE).log | grep -E '^\[timing\]|^FAIL' \
	    || { tail -20 $(LAYOUT_DIR)/logs/report_timing_$(REPORT_STAGE).log; exit 1; }

# Slack by path group of a routed layout at each corner, on the parasitics of a sign-off run. GROUPS_NEAR_PS counts
# the sched_clk endpoints under that slack by unit.
GROUPS_DB ?= $(LAYOUT_DIR)/8_final.odb
GROUPS_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
GROUPS_SDC ?= $(LAYOUT_SDC)
GROUPS_NEAR_PS ?= 0
GROUPS_DIR ?= build/$(LEVEL)/groups
report-groups: scripts/report_groups.tcl
	@mkdir -p $(GROUPS_DIR)
	@for corner in SS TT FF; do \
	    echo "path groups at $$corner: log in $(GROUPS_DIR)/groups_$$corner.log"; \
	    LAYOUT_DIR=$(dir $(GROUPS_DB)) DESIGN_NETLIST=$(LAYOUT_NETLIST) DESIGN_SDC="$(GROUPS_SDC)" FLOW_SETUP=$(FLOW_SETUP) \
	    TIMING_CORNER=$$corner TIMING_DB=$(GROUPS_DB) TIMING_SPEF=$(GROUPS_SPEF_DIR)/$$corner.spef \
	    TIMING_REPORT=$(GROUPS_DIR)/groups_$$corner.rpt TIMING_NEAR_PS=$(GROUPS_NEAR_PS) \
	    $(ROUTER) scripts/report_groups.tcl > $(GROUPS_DIR)/groups_$$corner.log 2>&1 \
	    || { tail -20 $(GROUPS_DIR)/groups_$$corner.log; exit 1; }; \
	    test -s $(GROUPS_DIR)/groups_$$corner.rpt || exit 1; \
	done

# Threshold-voltage share of the final layout
VT_STAGE ?= 8_final
check-vt: $(LAYOUT_DIR)/$(VT_STAGE).odb scripts/check_vt_share.py
	@python3 scripts/check_vt_share.py $(LAYOUT_DIR)/$(VT_STAGE).def

# The layout part of the CI flow
ci-layout: place ir check-floorplan report-timing

# Everything from the netlist to the layout stream, then the sign-off run and the project's own checks
# The project's checks run whatever the verdict, and the target fails if either part does.
signoff: gds handoff
	@echo "sign-off: log in $(SIGNOFF_DIR).log"
	@mkdir -p $(dir $(SIGNOFF_DIR))
	@signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR).log 2>&1; status=$$?; \
	    tail -40 $(SIGNOFF_DIR).log; \
	    $(MAKE) --no-print-directory --keep-going sim-reset sim-poweroff sim-powerup sim-scan SCAN_NETLIST=$(LAYOUT_DIR)/8_final.v \
	        sim-poweroff-netlist POWEROFF_NETLIST=$(LAYOUT_DIR)/8_final.v check-floorplan check-floorplan-routed \
	        check-supplies check-vt check-upf || status=1; \
	    echo "signoff: exit $$status"; exit $$status

# Pictures of the static drop on each supply, from the sign-off run's voltages
IR_MAP_DIR ?= build/$(LEVEL)/ir
ir-maps: scripts/ir_map.py
	@mkdir -p $(IR_MAP_DIR)
	@for net in VDD VDD_SW VSS; do \
	    python3 scripts/ir_map.py $(SIGNOFF_DIR)/ir/$$net.voltage.csv --nominal 0.7 --die 272.16 136.08 --um-per-pixel 0.5 \
	        $$( [ $$net = VSS ] && echo --ground ) --out $(IR_MAP_DIR)/ir_$$net.png || exit 1; \
	done

clean-layout:
	rm -rf $(LAYOUT_DIR)

.PHONY: pins floorplan scan grid ir global place clock groute route eco final gds check-floorplan check-floorplan-routed \
    check-supplies image \
    image-routed report-timing report-groups check-vt ci-layout signoff ir-maps clean-layout
