# clock tree and repair after the tree
$(STAMPS)/4_1_cts.sha: $(PNR_DIR)/3_3_detail_place.odb flow/cts.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)
$(STAMPS)/4_2_repair.sha: $(PNR_DIR)/4_1_cts.odb flow/repair.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)

$(PNR_DIR)/4_1_cts.odb $(PNR_DIR)/4_1_cts.def &: $(STAMPS)/4_1_cts.sha
	$(call pnr_stage,4_1_cts,flow/cts.tcl)
	@grep -E '^scan enable:|CTS-0901' $(PNR_DIR)/4_1_cts.log
$(PNR_DIR)/4_2_repair.odb $(PNR_DIR)/4_2_repair.def $(PNR_DIR)/4_2_repair.v &: $(STAMPS)/4_2_repair.sha
	$(call pnr_stage,4_2_repair,flow/repair.tcl)
	@grep '^host bus:' $(PNR_DIR)/4_2_repair.log

cts: $(PNR_DIR)/4_1_cts.odb
repair: $(PNR_DIR)/4_2_repair.odb

# setup and hold after the tree in every mode at the slow and fast corners
repair-report: $(PNR_DIR)/4_2_repair.odb
	for mode in $(MODES); do for corner in slow fast; do \
	  log=$(PNR_DIR)/4_2_report_$${mode}_$$corner.log; \
	  BUILD=$(PNR_DIR) STAGE=4_2_repair CORNER=$$corner SDC=constraints/$$mode.sdc \
	    $(PNR) flow/report_corner.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  echo "$$mode $$(grep -E '^corner|^worst slack|^tns' $$log | tr '\n' ' ')"; \
	done; done

.PHONY: cts repair repair-report
