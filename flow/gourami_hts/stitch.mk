# Scan chain stitching

$(LAYOUT_DIR)/4_stitch.sums: $(LAYOUT_DIR)/4_global.sums FORCE
	$(call input_sums,$(FLOW_COMMON) $(call stage_script,stitch) $<)

$(LAYOUT_DIR)/4_stitch.odb: $(LAYOUT_DIR)/4_stitch.sums | $(LAYOUT_DIR)/4_global.odb
	@rm -f $(LAYOUT_DIR)/4_stitch.v $(LAYOUT_DIR)/reports/scan_chains.txt
	$(call run_stage,stitch,4_stitch,$(call stage_script,stitch))
	@test -s $(LAYOUT_DIR)/4_stitch.v && test -s $(LAYOUT_DIR)/reports/scan_chains.txt

# The netlist and the chain report come with the database
$(LAYOUT_DIR)/4_stitch.v $(LAYOUT_DIR)/reports/scan_chains.txt: $(LAYOUT_DIR)/4_stitch.odb ;

stitch: $(LAYOUT_DIR)/4_stitch.odb

.PHONY: stitch
