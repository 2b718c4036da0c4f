# ECO 1 of release 1.0: the north banks' periphery straps widened on the routed database. The release's
# finishing stage and database export then run unchanged on the ECO's routed design, in a folder of its own.
ECO_DIR = $(BUILD)/eco1
ECO_PNR = $(ECO_DIR)/pnr
ECO_GDS = $(ECO_DIR)/final/$(TOP).gds
ECO_DB = $(ECO_DIR)/final/$(TOP).odb
ECO_CONFIG = signoff/felsite_chip_eco1.toml
ECO_OUT = $(BUILD)/signoff/$(TOP)-eco1

.PHONY: eco1 eco1-manifest eco1-views eco1-picture

$(STAMPS)/eco1_route.sha: $(PNR_DIR)/5_3_eco.odb eco/periphery_grid.tcl $(SETTINGS) FORCE
	$(call stamp)
$(STAMPS)/eco1_final.sha: $(ECO_PNR)/5_3_eco.odb $(FINAL_SCRIPTS) $(SETTINGS) FORCE
	$(call stamp)
$(STAMPS)/eco1_db.sha: $(ECO_PNR)/6_final.def flow/export_odb.tcl $(SETTINGS) FORCE
	$(call stamp)

$(ECO_PNR)/5_3_eco.odb $(ECO_PNR)/5_3_eco.def &: $(STAMPS)/eco1_route.sha
	@mkdir -p $(ECO_PNR)
	BUILD=$(ECO_PNR) RELEASED=$(PNR_DIR) SDC=$(FUNC_SDC) \
	  $(PNR) eco/periphery_grid.tcl > $(ECO_PNR)/5_3_eco.log 2>&1 || { tail -n 30 $(ECO_PNR)/5_3_eco.log; exit 1; }
	@grep -E '^periphery|^router violations|^round' $(ECO_PNR)/5_3_eco.log

$(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v $(ECO_GDS) &: $(STAMPS)/eco1_final.sha
	BUILD=$(ECO_PNR) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) \
	  $(PNR) flow/finish.tcl > $(ECO_PNR)/6_final.log 2>&1 || { tail -n 30 $(ECO_PNR)/6_final.log; exit 1; }
	@grep -E '^bond pads:|^fill' $(ECO_PNR)/6_final.log

$(ECO_DB): $(STAMPS)/eco1_db.sha
	@mkdir -p $(@D)
	DEF=$(ECO_PNR)/6_final.def ODB=$@ openroad -no_init -no_splash -exit flow/export_odb.tcl > $(@D)/export.log 2>&1 \
	  || { tail -n 30 $(@D)/export.log; exit 1; }

eco1: $(ECO_GDS) $(ECO_DB)

# the files that the ECO's sign-off judges, as for the release
ECO_MANIFEST = $(ECO_DIR)/final/manifest.sha256
ECO_MANIFEST_FILES = $(ECO_GDS) $(ECO_DB) $(FINAL_DB) $(SYNTH_NETLIST) $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v
$(ECO_MANIFEST): $(STAMPS)/synth.sha $(STAMPS)/final_db.sha $(STAMPS)/eco1_final.sha $(STAMPS)/eco1_db.sha | $(ECO_MANIFEST_FILES)
	sha256sum $(ECO_MANIFEST_FILES) $(wildcard $(STAMPS)/*.sha) > $@.new && mv $@.new $@
eco1-manifest: $(ECO_MANIFEST)
	@sha256sum --quiet -c $(ECO_MANIFEST) || { echo "$(ECO_DIR) holds files of another build"; exit 1; }
	@echo "eco1 manifest: $$(wc -l < $(ECO_MANIFEST)) files of $(BUILD) match"

# hand-off views of ECO 1, with the rules of the release's views
eco1-views: eco1
	$(MAKE) views check-views VIEWS_PNR=$(ECO_PNR) VIEWS_DB=$(ECO_DB) VIEWS_GDS=$(ECO_GDS) VIEWS=$(ECO_DIR)/views \
	  VIEWS_STAMP=$(STAMPS)/eco1_views.sha

# the routed chip's picture for the README, from ECO 1's layout
eco1-picture: $(ECO_PNR)/6_final.def
	convert $(ECO_PNR)/6_final.png -resize 900x900 -colors 128 PNG8:doc/images/routed.png
