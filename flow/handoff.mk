# Hand-off views

HANDOFF_DB ?= $(LAYOUT_DIR)/8_final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_DB)).gds
HANDOFF_DIR ?= build/$(LEVEL)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func off shift
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/sdc_model/$(patsubst constraints/%,%,$(LAYOUT_SDC))

# A mode's constraints are the level's own where it has them, else the 800 MHz level's
mode_sdc = $(firstword $(wildcard constraints/$(LEVEL)/$(LEVEL)_$(1).sdc) constraints/$(DESIGN)_$(1).sdc)
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_ENV = LAYOUT_DIR=$(dir $(HANDOFF_DB)) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_WORK=$(HANDOFF_WORK) DESIGN_NETLIST=$(LAYOUT_NETLIST) DESIGN_SDC="$(LAYOUT_SDC)" FLOW_SETUP=$(FLOW_SETUP) \
    HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v _pg.v .upf .lef _pins.rst _scan_chains.txt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Write the sums of a view's inputs, touching the file only when they change
define handoff_sums
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one router session and keep its log
define handoff_session
	@echo "$(1): log in $(HANDOFF_WORK)/logs/$(2).log"
	@mkdir -p $(HANDOFF_WORK)/logs
	@$(HANDOFF_ENV) $(3) $(ROUTER) $(4) 2>&1 | tee $(HANDOFF_WORK)/logs/$(2).log | grep -E '^\[(handoff|view)\]|^FAIL' \
	    || { tail -20 $(HANDOFF_WORK)/logs/$(2).log; exit 1; }
endef

$(HANDOFF_WORK)/layout.sums: $(HANDOFF_DB) FORCE
	$(call handoff_sums,$(HANDOFF_DB) $(FLOW_COMMON))

# Copies of the constraints without driving cells, for the timing views, and the clocks, loads and derates that time
# a view as the chip's top times it
$(HANDOFF_WORK)/sdc.sums: FORCE
	$(call handoff_sums,$(LAYOUT_SDC_FILES))

$(HANDOFF_MODEL_SDC) $(HANDOFF_WORK)/sdc_view/$(DESIGN)_view.sdc &: $(HANDOFF_WORK)/sdc.sums
	@mkdir -p $(HANDOFF_WORK)/sdc_model $(HANDOFF_WORK)/sdc_view
	@for sdc in $(LAYOUT_SDC_FILES); do copy=$(HANDOFF_WORK)/sdc_model/$${sdc#constraints/}; mkdir -p $$(dirname $$copy); \
	    sed '/^ *set_driving_cell /d' $$sdc > $$copy; done
	@grep -q set_driving_cell constraints/$(DESIGN)_environment.sdc \
	    && ! grep -r -q set_driving_cell $(HANDOFF_WORK)/sdc_model
	@grep -h -E '^(create_clock|set_load) |^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$$' \
	    $(LAYOUT_SDC) constraints/$(DESIGN)_environment.sdc > $(HANDOFF_WORK)/sdc_view/$(DESIGN)_view.sdc
	@test "$$(grep -c -E '^(create_clock|set_timing_derate) ' $(HANDOFF_WORK)/sdc_view/$(DESIGN)_view.sdc)" = 6

# Parasitics, timing view and flat port timing of each corner, each corner in a session of its own
$(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_WORK)/flat_%.tsv: $(HANDOFF_WORK)/layout.sums \
    $(HANDOFF_MODEL_SDC) $(call stage_script,handoff_corner) scripts/abstract_ports.tcl
	@rm -f $(HANDOFF_DIR)/$(DESIGN)_$*.spef $(HANDOFF_DIR)/$(DESIGN)_$*.lib $(HANDOFF_WORK)/flat_$*.tsv
	$(call handoff_session,$* views,corner_$*,HANDOFF_CORNER=$*,$(call stage_script,handoff_corner))

# Constraints of each mode, as read on the routed design
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/layout.sums $(HANDOFF_WORK)/sdc.sums $(HANDOFF_DIR)/$(DESIGN)_SS.spef \
    $(call stage_script,handoff_mode)
	@rm -f $@
	$(call handoff_session,$* constraints,mode_$*,HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(call mode_sdc,$*),$(call stage_script,handoff_mode))

# Netlists and abstract
$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v $(HANDOFF_DIR)/$(DESIGN).lef &: $(HANDOFF_WORK)/layout.sums \
    $(call stage_script,handoff_views)
	@rm -f $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v $(HANDOFF_DIR)/$(DESIGN).lef
	$(call handoff_session,netlists and abstract,views,,$(call stage_script,handoff_views))

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Order of the signal pins on the west edge, from the DEF
$(HANDOFF_DIR)/$(DESIGN)_pins.rst: $(HANDOFF_WORK)/layout.sums scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(basename $(HANDOFF_DB)).def > $@

$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt: $(dir $(HANDOFF_DB))reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).upf: flow/$(DESIGN).upf
	@mkdir -p $(@D)
	cp $< $@

# Port timing of each view, in a session of its own, and the comparison with the flat design
$(HANDOFF_WORK)/view_%.tsv: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_WORK)/sdc_view/$(DESIGN)_view.sdc \
    scripts/time_abstract.tcl scripts/abstract_ports.tcl
	@rm -f $@
	$(call handoff_session,$* view timing,view_$*,HANDOFF_CORNER=$*,scripts/time_abstract.tcl)
	@test -s $@

$(HANDOFF_WORK)/compare.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat_$(corner).tsv $(HANDOFF_WORK)/view_$(corner).tsv) \
    scripts/compare_abstract.py
	@rm -f $@
	@python3 scripts/compare_abstract.py --work $(HANDOFF_WORK) --corners $(HANDOFF_CORNERS) \
	    --tolerance $(HANDOFF_TOLERANCE_PS) --report $(HANDOFF_WORK)/compare.tsv
	@cp $(HANDOFF_WORK)/compare.tsv $@

# List every view and fail on one that is missing or empty
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/compare.rpt
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	    if [ -s $$view ]; then printf '%-48s %12d\n' $$view $$(stat -c %s $$view); \
	    else echo "FAIL handoff: $$view is missing or empty"; missing=1; fi; done; exit $$missing

handoff-compare: $(HANDOFF_WORK)/compare.rpt

# Power intent against the netlist, the grid and the specification
UPF_CHECK_DB ?= $(HANDOFF_DB)
UPF_CHECK_FILE ?= flow/$(DESIGN).upf
UPF_CHECK_DIR ?= $(HANDOFF_WORK)/upf

check-upf: $(UPF_CHECK_DB) $(UPF_CHECK_FILE) scripts/check_upf.tcl doc/specification.rst
	@echo "power intent check: $(UPF_CHECK_FILE) on $(UPF_CHECK_DB), log in $(UPF_CHECK_DIR)/check_upf.log"
	@mkdir -p $(UPF_CHECK_DIR)
	@rm -f $(UPF_CHECK_DIR)/check_upf.rpt
	@LAYOUT_DIR=$(dir $(UPF_CHECK_DB)) UPF_CHECK_DB=$(UPF_CHECK_DB) UPF_CHECK_FILE=$(UPF_CHECK_FILE) UPF_CHECK_DIR=$(UPF_CHECK_DIR) \
	    DESIGN_NETLIST=$(LAYOUT_NETLIST) DESIGN_SDC="$(LAYOUT_SDC)" FLOW_SETUP=$(FLOW_SETUP) $(ROUTER) scripts/check_upf.tcl 2>&1 \
	    | tee $(UPF_CHECK_DIR)/check_upf.log | grep -E '^(PASS|FAIL|  |\[upf\])' \
	    || { tail -20 $(UPF_CHECK_DIR)/check_upf.log; exit 1; }
	@grep -q '^PASS upf' $(UPF_CHECK_DIR)/check_upf.rpt

.PHONY: handoff handoff-compare check-upf
