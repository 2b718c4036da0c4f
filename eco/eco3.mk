# ECO 3 of release 1.2: pass two takes its shadow copy at the replay of every frame's row 0, so that a rejected
# frame's status packet follows the CONTROL.status written before that frame. The RTL and bench changes are patches
# applied to a copy of the sources, whose resynthesized cone of the changed register is patched into ECO 2's final
# layout. Release 1.2's RTL, bench and layout stay as they are.
ECO3_DIR = $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PNR = $(ECO3_DIR)/pnr
ECO3_GDS = $(ECO3_DIR)/final/$(TOP).gds
ECO3_DB = $(ECO3_DIR)/final/$(TOP).odb
ECO3_CONFIG = signoff/felsite_chip_eco3.toml
ECO3_OUT = $(BUILD)/signoff/$(TOP)-eco3
ECO3_PATCHES = eco/eco3_rtl.patch eco/eco3_tests.patch
# the bench cases that the patched generator writes again
ECO3_CASES = errors
# registers whose next state the RTL patch changes
ECO3_REGISTERS = u_core.u_p2t.load_pass2
ECO3_DESIGN = $(ECO3_SRC)/design.json
# the patched sources are synthesized by the release's own rules, in a build of their own
ECO3_BUILD = $(ECO3_DIR)/build
ECO3_NETLIST = $(ECO3_BUILD)/synth/$(TOP).v
ECO3_SCRIPTS = eco/functional_patch.tcl eco/unloaded.tcl

.PHONY: eco3 eco3-sources eco3-synth eco3-bench eco3-manifest eco3-views eco3-view-checks eco3-picture

$(STAMPS)/eco3_src.sha: $(DESIGN) $(RTL_FILES) $(shell git ls-files tests model) $(ECO3_PATCHES) eco/patched_sources.py FORCE
	$(call stamp,$(ECO3_CASES))
$(ECO3_DESIGN): $(STAMPS)/eco3_src.sha
	python3 eco/patched_sources.py --out $(ECO3_SRC) $(foreach patch,$(ECO3_PATCHES),--patch $(patch)) \
	  --cases $(ECO3_CASES)
eco3-sources: $(ECO3_DESIGN)

$(ECO3_NETLIST): $(ECO3_DESIGN)
	$(MAKE) synth BUILD=$(ECO3_BUILD) DESIGN=$(ECO3_DESIGN)
eco3-synth: $(ECO3_NETLIST)

# every bench run on the patched RTL
eco3-bench: $(ECO3_DESIGN)
	$(BENCH) --design $(ECO3_DESIGN) --build $(ECO3_DIR)/bench --threads $(THREADS)

$(STAMPS)/eco3_patch.sha: $(ECO3_NETLIST) eco/cone_patch.py FORCE
	$(call stamp,$(ECO3_REGISTERS))
$(ECO3_DIR)/cone_patch.txt: $(STAMPS)/eco3_patch.sha
	python3 eco/cone_patch.py $(ECO3_NETLIST) $(foreach register,$(ECO3_REGISTERS),--register $(register)) \
	  --prefix eco3_ -o $@

$(STAMPS)/eco3_route.sha: $(ECO2_PNR)/6_final.odb $(ECO3_DIR)/cone_patch.txt $(ECO3_SCRIPTS) $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp)
$(STAMPS)/eco3_stream.sha: $(ECO3_PNR)/6_final.def $(STREAM_SCRIPTS) $(SETTINGS) FORCE
	$(call stamp)
$(STAMPS)/eco3_db.sha: $(ECO3_PNR)/6_final.def flow/export_odb.tcl $(SETTINGS) FORCE
	$(call stamp)

$(ECO3_PNR)/6_final.odb $(ECO3_PNR)/6_final.def $(ECO3_PNR)/6_final.v &: $(STAMPS)/eco3_route.sha
	@mkdir -p $(ECO3_PNR)
	BUILD=$(ECO3_PNR) RELEASED=$(ECO2_PNR) PATCH=$(ECO3_DIR)/cone_patch.txt SDC=$(FUNC_SDC) \
	  $(PNR) eco/functional_patch.tcl > $(ECO3_PNR)/6_final.log 2>&1 || { tail -n 30 $(ECO3_PNR)/6_final.log; exit 1; }
	@grep -E '^patch cells|^old cone|^nets rerouted|^router violations|^outputs without|^placed' $(ECO3_PNR)/6_final.log

$(ECO3_GDS): $(STAMPS)/eco3_stream.sha
	BUILD=$(ECO3_PNR) $(PNR) eco/stream.tcl > $(ECO3_PNR)/6_stream.log 2>&1 || { tail -n 30 $(ECO3_PNR)/6_stream.log; exit 1; }

$(ECO3_DB): $(STAMPS)/eco3_db.sha
	@mkdir -p $(@D)
	DEF=$(ECO3_PNR)/6_final.def ODB=$@ openroad -no_init -no_splash -exit flow/export_odb.tcl > $(@D)/export.log 2>&1 \
	  || { tail -n 30 $(@D)/export.log; exit 1; }

eco3: $(ECO3_GDS) $(ECO3_DB)

# the files that ECO 3's sign-off judges, with the database that its [frozen] table starts from
ECO3_MANIFEST = $(ECO3_DIR)/final/manifest.sha256
ECO3_MANIFEST_FILES = $(ECO3_GDS) $(ECO3_DB) $(ECO2_DB) $(ECO3_NETLIST) $(ECO3_DESIGN) $(ECO3_PNR)/6_final.def \
  $(ECO3_PNR)/6_final.v
$(ECO3_MANIFEST): $(STAMPS)/eco3_src.sha $(STAMPS)/eco2_db.sha $(STAMPS)/eco3_route.sha $(STAMPS)/eco3_stream.sha \
  $(STAMPS)/eco3_db.sha | $(ECO3_MANIFEST_FILES)
	sha256sum $(ECO3_MANIFEST_FILES) $(wildcard $(STAMPS)/*.sha) $(wildcard $(ECO3_BUILD)/stamps/*.sha) > $@.new && mv $@.new $@
eco3-manifest: $(ECO3_MANIFEST)
	@sha256sum --quiet -c $(ECO3_MANIFEST) || { echo "$(ECO3_DIR) holds files of another build"; exit 1; }
	@echo "eco3 manifest: $$(wc -l < $(ECO3_MANIFEST)) files of $(BUILD) match"

# the routed chip's picture for the README, from ECO 3's layout
eco3-picture: $(ECO3_GDS)
	convert $(ECO3_PNR)/6_final.png -resize 900x900 -colors 128 PNG8:doc/images/routed.png

# hand-off views of ECO 3, with the rules of the release's views, and their checks against ECO 3's sign-off run
ECO3_VIEWS = VIEWS_PNR=$(ECO3_PNR) VIEWS_DB=$(ECO3_DB) VIEWS_GDS=$(ECO3_GDS) VIEWS=$(ECO3_DIR)/views \
  VIEWS_STAMP=$(STAMPS)/eco3_views.sha VIEWS_SIGNOFF=$(ECO3_OUT)
eco3-views: eco3
	$(MAKE) views check-views $(ECO3_VIEWS)
eco3-view-checks: eco3-views
	$(MAKE) check-view-timing check-spef view-timing-faults $(ECO3_VIEWS)
