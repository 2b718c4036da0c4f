# ECO 2 of release 1.1: the cells whose outputs drive nothing removed from its final layout, their sites filled and
# the nets that they touched routed again. Release 1.1's layout is ECO 1's build, which stays as it is.
ECO2_DIR = $(BUILD)/eco2
ECO2_PNR = $(ECO2_DIR)/pnr
ECO2_GDS = $(ECO2_DIR)/final/$(TOP).gds
ECO2_DB = $(ECO2_DIR)/final/$(TOP).odb
ECO2_CONFIG = signoff/felsite_chip_eco2.toml
ECO2_OUT = $(BUILD)/signoff/$(TOP)-eco2
ECO2_SCRIPTS = eco/unloaded_cells.tcl eco/unloaded.tcl
STREAM_SCRIPTS = eco/stream.tcl flow/merge_gds.py flow/fill_gds.py

.PHONY: eco2 eco2-manifest eco2-views eco2-picture check-unloaded

# release 1.1's router database, written beside its final DEF by the finishing stage
$(ECO_PNR)/6_final.odb: $(ECO_PNR)/6_final.def ;

$(STAMPS)/eco2_route.sha: $(ECO_PNR)/6_final.odb $(ECO2_SCRIPTS) $(SETTINGS) FORCE
	$(call stamp)
$(STAMPS)/eco2_stream.sha: $(ECO2_PNR)/6_final.def $(STREAM_SCRIPTS) $(SETTINGS) FORCE
	$(call stamp)
$(STAMPS)/eco2_db.sha: $(ECO2_PNR)/6_final.def flow/export_odb.tcl $(SETTINGS) FORCE
	$(call stamp)

$(ECO2_PNR)/6_final.odb $(ECO2_PNR)/6_final.def $(ECO2_PNR)/6_final.v &: $(STAMPS)/eco2_route.sha
	@mkdir -p $(ECO2_PNR)
	BUILD=$(ECO2_PNR) RELEASED=$(ECO_PNR) \
	  $(PNR) eco/unloaded_cells.tcl > $(ECO2_PNR)/6_final.log 2>&1 || { tail -n 30 $(ECO2_PNR)/6_final.log; exit 1; }
	@grep -E '^round|^unloaded|^nets rerouted|^fill cells|^router violations|^outputs without' $(ECO2_PNR)/6_final.log

$(ECO2_GDS): $(STAMPS)/eco2_stream.sha
	BUILD=$(ECO2_PNR) $(PNR) eco/stream.tcl > $(ECO2_PNR)/6_stream.log 2>&1 || { tail -n 30 $(ECO2_PNR)/6_stream.log; exit 1; }
	@grep -E '^fill' $(ECO2_PNR)/6_stream.log

$(ECO2_DB): $(STAMPS)/eco2_db.sha
	@mkdir -p $(@D)
	DEF=$(ECO2_PNR)/6_final.def ODB=$@ openroad -no_init -no_splash -exit flow/export_odb.tcl > $(@D)/export.log 2>&1 \
	  || { tail -n 30 $(@D)/export.log; exit 1; }

eco2: $(ECO2_GDS) $(ECO2_DB)

# the files that ECO 2's sign-off judges, with the database that its [frozen] table starts from
ECO2_MANIFEST = $(ECO2_DIR)/final/manifest.sha256
ECO2_MANIFEST_FILES = $(ECO2_GDS) $(ECO2_DB) $(ECO_DB) $(SYNTH_NETLIST) $(ECO2_PNR)/6_final.def $(ECO2_PNR)/6_final.v
$(ECO2_MANIFEST): $(STAMPS)/synth.sha $(STAMPS)/eco1_db.sha $(STAMPS)/eco2_route.sha $(STAMPS)/eco2_stream.sha $(STAMPS)/eco2_db.sha | $(ECO2_MANIFEST_FILES)
	sha256sum $(ECO2_MANIFEST_FILES) $(wildcard $(STAMPS)/*.sha) > $@.new && mv $@.new $@
eco2-manifest: $(ECO2_MANIFEST)
	@sha256sum --quiet -c $(ECO2_MANIFEST) || { echo "$(ECO2_DIR) holds files of another build"; exit 1; }
	@echo "eco2 manifest: $$(wc -l < $(ECO2_MANIFEST)) files of $(BUILD) match"

# No cell of a final database may have an output that drives nothing. CHECK_DB names another database, such as
# release 1.1's, on which the check fails.
CHECK_DB ?= $(ECO2_DB)
check-unloaded:
	@mkdir -p $(OWN_DIR)
	ODB=$(CHECK_DB) REPORT=$(OWN_DIR)/unloaded.txt openroad -no_init -no_splash -exit eco/check_unloaded.tcl \
	  > $(OWN_DIR)/unloaded.log 2>&1 || { grep -E '^unloaded|^cells checked|rror' $(OWN_DIR)/unloaded.log; exit 1; }
	@grep -E '^physical-only|^cells checked' $(OWN_DIR)/unloaded.log

# the routed chip's picture for the README, from ECO 2's layout
eco2-picture: $(ECO2_GDS)
	convert $(ECO2_PNR)/6_final.png -resize 900x900 -colors 128 PNG8:doc/images/routed.png

# hand-off views of ECO 2, with the rules of the release's views, and their checks against ECO 2's sign-off run
ECO2_VIEWS = VIEWS_PNR=$(ECO2_PNR) VIEWS_DB=$(ECO2_DB) VIEWS_GDS=$(ECO2_GDS) VIEWS=$(ECO2_DIR)/views \
  VIEWS_STAMP=$(STAMPS)/eco2_views.sha VIEWS_SIGNOFF=$(ECO2_OUT)
.PHONY: eco2-view-checks
eco2-views: eco2
	$(MAKE) views check-views $(ECO2_VIEWS)
eco2-view-checks: eco2-views
	$(MAKE) check-view-timing check-spef view-timing-faults $(ECO2_VIEWS)
