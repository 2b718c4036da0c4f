$(STAMPS)/5_3_eco.sha: $(PNR_DIR)/5_2_detail_route.odb flow/eco.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)

# repair of the routed design and the incremental route of its nets
$(PNR_DIR)/5_3_eco.odb $(PNR_DIR)/5_3_eco.def &: $(STAMPS)/5_3_eco.sha
	$(call pnr_stage,5_3_eco,flow/eco.tcl)
	@grep -E '^eco sram inputs sharpened:|^eco nets rerouted:|^router violations:|^antenna violations:' $(PNR_DIR)/5_3_eco.log

eco: $(PNR_DIR)/5_3_eco.odb

# setup and hold after the ECO in every mode at the slow and fast corners
eco-report: $(PNR_DIR)/5_3_eco.odb
	for mode in $(MODES); do for corner in slow fast; do \
	  log=$(PNR_DIR)/5_3_report_$${mode}_$$corner.log; \
	  BUILD=$(PNR_DIR) STAGE=5_3_eco CORNER=$$corner SDC=constraints/$$mode.sdc \
	    $(PNR) flow/report_corner.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  echo "$$mode $$(grep -E '^corner|^worst slack|^tns' $$log | tr '\n' ' ')"; \
	done; done

.PHONY: eco eco-report
