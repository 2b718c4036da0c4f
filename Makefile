SHELL := /bin/bash
DESIGN ?= design.json
THREADS ?= 4
BUILD ?= build
SIGNOFF_CONFIG ?= signoff/felsite_chip.toml

# Every folder and stamp of a build lies under BUILD and can't be set on its own, so that two builds never
# share a stamp. Give a second build its own BUILD.
override SYNTH_DIR := $(BUILD)/synth
override PNR_DIR := $(BUILD)/pnr
override CHECK_DIR := $(BUILD)/checks
override STAMPS := $(BUILD)/stamps

FUNC_SDC = constraints/func.sdc
MODES = func shift bist
SDC_FILES = $(wildcard constraints/*.sdc)
SETTINGS = flow/settings.tcl

.PHONY: manifest pictures all synth floorplan scan pdn place place-report views check-constraints equivalence early check-floorplan bench model ci signoff FORCE
.DELETE_ON_ERROR:

all: views $(FINAL_DB) eco1-views eco2-views eco3-views eco4-views

# design files
$(BUILD)/design.mk: $(DESIGN) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("TOP :=", d["top"]); print("RTL_FILES :=", *d["files"]); print("MACROS :=", *d["macros"]); \
	  print("CLOCK_PORTS :=", *[clock["port"] for clock in d["clocks"]])' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
-include $(BUILD)/design.mk

SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS)
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)

SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST = $(PNR_DIR)/3_3_detail_place.v

include tools/tools.mk
include tools/own_checks.mk

# A stamp holds the sums of a step's inputs and is written only when they change, so steps follow content, not dates.
define stamp
	@mkdir -p $(@D)
	@test -n "$(TOP)" || { echo "$(DESIGN) names no design"; exit 1; }
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(PDK_ROOT) $(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; \
	elif [ -n "$(JUDGED)" ] && [ -f $@ ]; then rm $@.new; echo "$(@F): inputs changed since the build that sign-off judged"; exit 1; \
	else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth.sha: $(DESIGN) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(MACROS))

$(STAMPS)/2_1_floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pad_order.csv $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)
$(STAMPS)/2_2_scan_swap.sha: $(PNR_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(call stamp)
$(STAMPS)/2_3_pdn.sha: $(PNR_DIR)/2_2_scan_swap.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(call stamp)
$(STAMPS)/3_1_global_place.sha: $(PNR_DIR)/2_3_pdn.odb flow/global_place.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)
$(STAMPS)/3_2_scan_stitch.sha: $(PNR_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)
$(STAMPS)/3_3_detail_place.sha: $(PNR_DIR)/3_2_scan_stitch.odb flow/detail_place.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)
$(STAMPS)/checks.sha: $(PNR_DIR)/3_3_detail_place.odb constraints/check_constraints.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp,$(MODES))
$(STAMPS)/equivalence.sha: $(PLACED_NETLIST) $(DESIGN) $(RTL_FILES) $(SYNTH_NETLIST) tools/tools.mk $(EQ_INPUTS) FORCE
	$(call stamp,$(CLOCK_PORTS))

# synthesis
synth: $(SYNTH_NETLIST)

# floorplan to detailed placement
$(PNR_DIR)/2_1_floorplan.odb $(PNR_DIR)/2_1_floorplan.def &: $(STAMPS)/2_1_floorplan.sha
	$(call pnr_stage,2_1_floorplan,flow/floorplan.tcl)
$(PNR_DIR)/2_2_scan_swap.odb $(PNR_DIR)/2_2_scan_swap.def &: $(STAMPS)/2_2_scan_swap.sha
	$(call pnr_stage,2_2_scan_swap,flow/scan_swap.tcl)
	@grep '^scan swap:' $(PNR_DIR)/2_2_scan_swap.log
$(PNR_DIR)/2_3_pdn.odb $(PNR_DIR)/2_3_pdn.def &: $(STAMPS)/2_3_pdn.sha
	$(call pnr_stage,2_3_pdn,flow/pdn.tcl)
$(PNR_DIR)/3_1_global_place.odb $(PNR_DIR)/3_1_global_place.def &: $(STAMPS)/3_1_global_place.sha
	$(call pnr_stage,3_1_global_place,flow/global_place.tcl)
$(PNR_DIR)/3_2_scan_stitch.odb $(PNR_DIR)/3_2_scan_stitch.def &: $(STAMPS)/3_2_scan_stitch.sha
	$(call pnr_stage,3_2_scan_stitch,flow/scan_stitch.tcl)
	@grep '^scan ' $(PNR_DIR)/3_2_scan_stitch.log
$(PNR_DIR)/3_3_detail_place.odb $(PNR_DIR)/3_3_detail_place.def $(PLACED_NETLIST) &: $(STAMPS)/3_3_detail_place.sha
	$(call pnr_stage,3_3_detail_place,flow/detail_place.tcl)

floorplan: $(PNR_DIR)/2_1_floorplan.odb
scan: $(PNR_DIR)/2_2_scan_swap.odb
pdn: $(PNR_DIR)/2_3_pdn.odb
place: $(PNR_DIR)/3_3_detail_place.odb

# Every endpoint must be timed in some mode.
$(CHECK_DIR)/pass: $(STAMPS)/checks.sha
	$(call pnr_check,$(PNR_DIR)/3_3_detail_place.odb)
	@sort -u $(CHECK_DIR)/func.endpoints > $(CHECK_DIR)/untimed
	@for mode in $(MODES); do sort -u $(CHECK_DIR)/$$mode.endpoints | comm -12 $(CHECK_DIR)/untimed - > $(CHECK_DIR)/both; mv $(CHECK_DIR)/both $(CHECK_DIR)/untimed; done
	@if [ -s $(CHECK_DIR)/untimed ]; then echo "endpoints untimed in every mode:"; head -n 20 $(CHECK_DIR)/untimed; exit 1; fi
	@echo "constraints: every endpoint is timed in some mode"
	@touch $@
check-constraints: $(CHECK_DIR)/pass

# equivalence of the placed, scan stitched netlist with the RTL
equivalence: $(EQ_RUN)/pass

# sign-off
include flow/stages_cts.mk
include flow/stages_route.mk
include flow/stages_eco.mk
include flow/pads.mk

# setup and hold of the placed design in every mode at the slow and fast corners
place-report: $(PNR_DIR)/3_3_detail_place.odb
	for mode in $(MODES); do for corner in slow fast; do \
	  log=$(PNR_DIR)/3_3_report_$${mode}_$$corner.log; \
	  BUILD=$(PNR_DIR) STAGE=3_3_detail_place CORNER=$$corner SDC=constraints/$$mode.sdc \
	    $(PNR) flow/report_corner.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  echo "$$mode $$(grep -E '^corner|^worst slack|^tns' $$log | tr '\n' ' ')"; \
	done; done

early: $(PNR_DIR)/3_3_detail_place.def
	$(SIGNOFF_RUN) --early $< --out $(BUILD)/signoff/early

check-floorplan: $(PNR_DIR)/3_3_detail_place.def
	python3 scripts/check_floorplan.py --def $<

# the routed chip, and the placement density and estimated congestion of the whole core, for doc/images
pictures: $(PNR_DIR)/4_2_repair.def $(PNR_DIR)/6_final.def
	convert $(PNR_DIR)/6_final.png -resize 900x900 -colors 128 PNG8:doc/images/routed.png
	DEF=$< IMAGES=doc/images QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/pictures.tcl \
	  > $(PNR_DIR)/pictures.log 2>&1 || { tail -n 30 $(PNR_DIR)/pictures.log; exit 1; }
	for image in doc/images/placement_density.png doc/images/congestion.png; do convert $$image -colors 128 PNG8:$$image; done

# the database that sign-off reads, written by OpenROAD from the final DEF with every abstract, pads included
FINAL_DB = $(BUILD)/final/$(TOP).odb
$(STAMPS)/final_db.sha: $(PNR_DIR)/6_final.def flow/export_odb.tcl $(SETTINGS) FORCE
	$(call stamp)
$(FINAL_DB): $(STAMPS)/final_db.sha
	@mkdir -p $(@D)
	DEF=$(PNR_DIR)/6_final.def ODB=$@ openroad -no_init -no_splash -exit flow/export_odb.tcl > $(@D)/export.log 2>&1 \
	  || { tail -n 30 $(@D)/export.log; exit 1; }

include flow/views.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk

# The files that sign-off judges, with the sums of the stamps they were built from. Sign-off starts only when
# every file still has the sum written here, so it judges one build.
MANIFEST = $(BUILD)/final/manifest.sha256
MANIFEST_FILES = $(FINAL_GDS) $(FINAL_DB) $(SYNTH_NETLIST) $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v
# The manifest follows the stamps, so a file copied in by hand, newer than the manifest but from no step of
# this build, fails the check instead of being listed.
$(MANIFEST): $(STAMPS)/synth.sha $(STAMPS)/6_final.sha $(STAMPS)/final_db.sha | $(MANIFEST_FILES)
	sha256sum $(MANIFEST_FILES) $(wildcard $(STAMPS)/*.sha) > $@.new && mv $@.new $@
manifest: $(MANIFEST)
	@sha256sum --quiet -c $(MANIFEST) || { echo "$(BUILD) holds files of another build"; exit 1; }
	@echo "manifest: $$(wc -l < $(MANIFEST)) files of $(BUILD) match"

# The whole sign-off from a clean checkout, for release 1.4: ECO 4 on release 1.3's final layout with the release
# bars, its BIST variant beside it, and the kit's extra DRC rules on its GDS, which a release run of over 10,000
# cells leaves out. Their figures must lie within 2% of runs/signoff.csv. The verdicts of the earlier releases stay
# with their commits; their databases are built here all the same, since each ECO starts from the one before. The
# project's own checks then judge ECO 4's layout and its hand-off views.
# JUDGED stops every step from running again, so that an edit made during the run fails the own checks
# instead of rebuilding the layout under them.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS = $(BUILD)/signoff/logs
signoff: eco4-manifest eco4-views
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run $(ECO4_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --release --out $(ECO4_OUT) \
	  > $(SIGNOFF_LOGS)/$(TOP)-eco4.log 2>&1 & eco=$$!; \
	signoff run $(ECO4_CONFIG) -D build=$(BUILD) -D variant=-bist -j 2 --only power,ir --out $(ECO4_OUT)-bist \
	  > $(SIGNOFF_LOGS)/$(TOP)-eco4-bist.log 2>&1 & bist=$$!; \
	signoff run $(ECO4_CONFIG) -D build=$(BUILD) -j 4 --only drc --out $(ECO4_OUT)-extra-rules \
	  > $(SIGNOFF_LOGS)/$(TOP)-eco4-extra-rules.log 2>&1 & extra=$$!; \
	wait $$eco || status=1; wait $$bist || status=1; wait $$extra || status=1; \
	for log in $(TOP)-eco4 $(TOP)-eco4-bist $(TOP)-eco4-extra-rules; do \
	  echo "== $$log"; grep -E '^(PASS|FAIL|N/A|SIGNOFF)' $(SIGNOFF_LOGS)/$$log.log; done; \
	$(MAKE) own-checks JUDGED=1 OWN_PNR=$(ECO4_PNR) SIGNOFF_CONFIG=$(ECO4_CONFIG) SIGNOFF_OUT=$(ECO4_OUT) || status=1; \
	$(MAKE) check-floorplan JUDGED=1 || status=1; \
	$(MAKE) check-pad-table JUDGED=1 FINAL_DB=$(ECO4_DB) FINAL_GDS=$(ECO4_GDS) || status=1; \
	$(MAKE) check-unloaded JUDGED=1 CHECK_DB=$(ECO4_DB) || status=1; \
	$(MAKE) eco4-view-checks JUDGED=1 || status=1; \
	$(MAKE) manifest eco1-manifest eco2-manifest eco3-manifest eco4-manifest JUDGED=1 || status=1; exit $$status

bench:
	$(BENCH) --threads $(THREADS)

# the model's self-checks, then the cases that the bench plays
model:
	python3 -m unittest tests/test_model.py
	python3 tests/gen_cases.py

# what CI runs
ci:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) eco3-sources
	signoff run $(ECO3_CONFIG) -D build=$(BUILD) -j $(THREADS) --only design,bench,coverage,mutants --out $(BUILD)/signoff/ci-eco3
	$(MAKE) place
	$(MAKE) place-report
	$(MAKE) check-constraints
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-shift
	$(MAKE) reset-xcheck
	@echo "ci: 11 passed, 0 failed"

FORCE:
