# ECO 4 of release 1.3: the twelve supply pad straps, 65 um wide, are cut into strips of at most 28 um, since the
# kit wants a slit in any plate wider than 30 um, and the GDS is filled again with squares no smaller than the
# kit's filler widths (1 um on Metal1 to Metal5, 5 um on TopMetal1 and TopMetal2). No cell, signal wire or source
# changes: the ECO takes ECO 3's patched sources and netlist as they are.
ECO4_DIR = $(BUILD)/eco4
ECO4_PNR = $(ECO4_DIR)/pnr
ECO4_GDS = $(ECO4_DIR)/final/$(TOP).gds
ECO4_DB = $(ECO4_DIR)/final/$(TOP).odb
ECO4_CONFIG = signoff/felsite_chip_eco4.toml
ECO4_OUT = $(BUILD)/signoff/$(TOP)-eco4
# squares as side/pitch in um; the sides lie 10 nm above the kit's minimum widths, since each square shrinks
# inward to the 5 nm grid, and one square of any pair closer than the filler space is left out
ECO4_FILL = -rd {lower=3.0/4.2 1.4/2.0 1.01/1.43} -rd {upper=5.01/8.02} -rd spaced=1

.PHONY: eco4 eco4-manifest eco4-views eco4-view-checks eco4-picture

$(STAMPS)/eco4_route.sha: $(ECO3_PNR)/6_final.odb eco/strap_gaps.tcl $(SETTINGS) FORCE
	$(call stamp)
$(STAMPS)/eco4_stream.sha: $(ECO4_PNR)/6_final.def $(STREAM_SCRIPTS) $(SETTINGS) FORCE
	$(call stamp,$(ECO4_FILL))
$(STAMPS)/eco4_db.sha: $(ECO4_PNR)/6_final.def flow/export_odb.tcl $(SETTINGS) FORCE
	$(call stamp)

$(ECO4_PNR)/6_final.odb $(ECO4_PNR)/6_final.def $(ECO4_PNR)/6_final.v &: $(STAMPS)/eco4_route.sha
	@mkdir -p $(ECO4_PNR)
	BUILD=$(ECO4_PNR) RELEASED=$(ECO3_PNR) $(PNR) eco/strap_gaps.tcl > $(ECO4_PNR)/6_final.log 2>&1 \
	  || { tail -n 30 $(ECO4_PNR)/6_final.log; exit 1; }
	@grep -E '^straps cut' $(ECO4_PNR)/6_final.log

$(ECO4_GDS): $(STAMPS)/eco4_stream.sha
	BUILD=$(ECO4_PNR) FILL_OPTIONS='$(ECO4_FILL)' $(PNR) eco/stream.tcl > $(ECO4_PNR)/6_stream.log 2>&1 \
	  || { tail -n 30 $(ECO4_PNR)/6_stream.log; exit 1; }
	@grep -E '^fill' $(ECO4_PNR)/6_stream.log

$(ECO4_DB): $(STAMPS)/eco4_db.sha
	@mkdir -p $(@D)
	DEF=$(ECO4_PNR)/6_final.def ODB=$@ openroad -no_init -no_splash -exit flow/export_odb.tcl > $(@D)/export.log 2>&1 \
	  || { tail -n 30 $(@D)/export.log; exit 1; }

eco4: $(ECO4_GDS) $(ECO4_DB)

# the files that ECO 4's sign-off judges, with the database that its [frozen] table starts from
ECO4_MANIFEST = $(ECO4_DIR)/final/manifest.sha256
ECO4_MANIFEST_FILES = $(ECO4_GDS) $(ECO4_DB) $(ECO3_DB) $(ECO3_NETLIST) $(ECO3_DESIGN) $(ECO4_PNR)/6_final.def \
  $(ECO4_PNR)/6_final.v
$(ECO4_MANIFEST): $(STAMPS)/eco3_src.sha $(STAMPS)/eco3_db.sha $(STAMPS)/eco4_route.sha $(STAMPS)/eco4_stream.sha \
  $(STAMPS)/eco4_db.sha | $(ECO4_MANIFEST_FILES)
	sha256sum $(ECO4_MANIFEST_FILES) $(wildcard $(STAMPS)/*.sha) $(wildcard $(ECO3_BUILD)/stamps/*.sha) > $@.new && mv $@.new $@
eco4-manifest: $(ECO4_MANIFEST)
	@sha256sum --quiet -c $(ECO4_MANIFEST) || { echo "$(ECO4_DIR) holds files of another build"; exit 1; }
	@echo "eco4 manifest: $$(wc -l < $(ECO4_MANIFEST)) files of $(BUILD) match"

# the routed chip's picture for the README, from ECO 4's layout
eco4-picture: $(ECO4_GDS)
	convert $(ECO4_PNR)/6_final.png -resize 900x900 -colors 128 PNG8:doc/images/routed.png

# hand-off views of ECO 4, with the rules of the release's views, and their checks against ECO 4's sign-off run
ECO4_VIEWS = VIEWS_PNR=$(ECO4_PNR) VIEWS_DB=$(ECO4_DB) VIEWS_GDS=$(ECO4_GDS) VIEWS=$(ECO4_DIR)/views \
  VIEWS_STAMP=$(STAMPS)/eco4_views.sha VIEWS_SIGNOFF=$(ECO4_OUT)
eco4-views: eco4
	$(MAKE) views check-views $(ECO4_VIEWS)
eco4-view-checks: eco4-views
	$(MAKE) check-view-timing check-spef view-timing-faults $(ECO4_VIEWS)
