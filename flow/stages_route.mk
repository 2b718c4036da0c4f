FINAL_GDS = $(BUILD)/final/$(TOP).gds
FINAL_SCRIPTS = flow/finish.tcl flow/merge_gds.py flow/fill_gds.py

.PHONY: global-route route final

$(STAMPS)/5_1_global_route.sha: $(PNR_DIR)/4_2_repair.odb flow/global_route.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)
$(STAMPS)/5_2_detail_route.sha: $(PNR_DIR)/5_1_global_route.odb flow/detail_route.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)
$(STAMPS)/6_final.sha: $(PNR_DIR)/5_3_eco.odb $(FINAL_SCRIPTS) $(SETTINGS) FORCE
	$(call stamp)

# global route, antennas and detailed route
$(PNR_DIR)/5_1_global_route.odb: $(STAMPS)/5_1_global_route.sha
	$(call pnr_stage,5_1_global_route,flow/global_route.tcl)
	@grep -E '^\[INFO GRT-(0018|9010)\]|^antenna violations:' $(PNR_DIR)/5_1_global_route.log
$(PNR_DIR)/5_2_detail_route.odb $(PNR_DIR)/5_2_detail_route.def &: $(STAMPS)/5_2_detail_route.sha
	$(call pnr_stage,5_2_detail_route,flow/detail_route.tcl)
	@grep -E '^router violations:|^antenna violations:' $(PNR_DIR)/5_2_detail_route.log

# final DEF, netlist and the merged, sealed and filled GDS
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(FINAL_GDS) &: $(STAMPS)/6_final.sha
	$(call pnr_stage,6_final,flow/finish.tcl)
	@grep -E '^bond pads:|^fill' $(PNR_DIR)/6_final.log

global-route: $(PNR_DIR)/5_1_global_route.odb
route: $(PNR_DIR)/5_2_detail_route.odb
final: $(FINAL_GDS)
