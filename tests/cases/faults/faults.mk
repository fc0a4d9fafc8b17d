# Faults planted in a copy of the project

# The damage is done in place to the built files of the copy, and the checks
# below then judge those files as they stand. Each treats the damaged file as
# up to date, so that make neither rebuilds it from its stage nor skips the
# check because an older report is newer.
FAULT_DIR := tests/cases/faults
FAULT_CLAMP ?= u_aon/u_clamp.g_bit[74].u_and
FAULT_PIN ?= reg_ack
FAULT_CHAIN ?= 3
FAULT_LINK ?= 40

# Bypass one clamp in the routed database
fault-bypass-clamp: scripts/bypass_clamp.tcl
	@$(LAYOUT_ENV) BYPASS_STAGE=8_final \
	    BYPASS_DIR=$(LAYOUT_DIR) BYPASS_CLAMP="$(FAULT_CLAMP)" $(ROUTER) scripts/bypass_clamp.tcl 2>&1 | grep -E '^\[bypass\]|^FAIL'
	@test -s $(LAYOUT_DIR)/8_final.odb

# Move one signal pin off the west edge in the placed database
fault-move-pin: $(FAULT_DIR)/move_pin.tcl
	@$(LAYOUT_ENV) FAULT_STAGE=5_place \
	    FAULT_PIN=$(FAULT_PIN) $(ROUTER) $(FAULT_DIR)/move_pin.tcl 2>&1 | grep -E '^\[fault\]|^FAIL'
	@test -s $(LAYOUT_DIR)/5_place.odb

# Break one scan chain in the routed netlist
fault-break-chain: $(FAULT_DIR)/damage_netlist.py
	@python3 $(FAULT_DIR)/damage_netlist.py chain --netlist $(LAYOUT_DIR)/8_final.v \
	    --chains $(LAYOUT_DIR)/reports/scan_chains.txt --chain $(FAULT_CHAIN) --link $(FAULT_LINK)

# Cut one clamp enable in the routed netlist
fault-cut-clamp: $(FAULT_DIR)/damage_netlist.py
	@python3 $(FAULT_DIR)/damage_netlist.py clamp --netlist $(LAYOUT_DIR)/8_final.v --instance "$(FAULT_CLAMP)"

# Own checks on the built files as they stand
built-check-upf:
	@$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/8_final.odb check-upf UPF_CHECK_DB=$(LAYOUT_DIR)/8_final.odb

built-check-floorplan:
	@mkdir -p $(LAYOUT_DIR)/logs
	@rm -f $(LAYOUT_DIR)/reports/check_floorplan_5_place.rpt
	@$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/5_place.sums -o $(LAYOUT_DIR)/5_place.odb check-floorplan

built-sim-scan:
	@$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/8_final.v -o $(LAYOUT_DIR)/reports/scan_chains.txt sim-scan \
	    SCAN_NETLIST=$(LAYOUT_DIR)/8_final.v

built-sim-poweroff-netlist:
	@$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/8_final.v -o $(LAYOUT_DIR)/8_final.def sim-poweroff-netlist \
	    POWEROFF_NETLIST=$(LAYOUT_DIR)/8_final.v

.PHONY: fault-bypass-clamp fault-move-pin fault-break-chain fault-cut-clamp built-check-upf built-check-floorplan \
    built-sim-scan built-sim-poweroff-netlist
