# hand-off views of the final layout after the ECO; eco1-views and eco2-views write those of the ECOs with the same
# rules
VIEWS_PNR ?= $(PNR_DIR)
VIEWS_DB ?= $(FINAL_DB)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_STAMP ?= $(STAMPS)/views.sha
VIEWS ?= $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC = $(wildcard constraints/handoff/*.sdc)
LAYOUT_VIEWS = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(MODES:%=$(VIEWS)/$(TOP)_%.sdc)
TIMING_VIEWS = $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_$(mode)_%.lib))

.PHONY: check-views

$(VIEWS_STAMP): $(VIEWS_PNR)/6_final.def $(VIEWS_DB) flow/handoff.tcl flow/handoff_spef.tcl flow/views.mk $(SETTINGS) \
  $(SDC_FILES) $(HANDOFF_SDC) FORCE
	$(call stamp,$(MODES) $(VIEW_CORNERS))

# nominal parasitics, extracted from the final database as sign-off extracts them
$(VIEWS)/$(TOP).spef: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS)
	ODB=$(VIEWS_DB) SPEF=$@ openroad -no_init -no_splash -exit flow/handoff_spef.tcl > $(VIEWS)/spef.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/spef.log; exit 1; }

# abstract, netlist and the constraints of each mode at the chip's boundary
$(LAYOUT_VIEWS) &: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS)
	DEF=$(VIEWS_PNR)/6_final.def VIEWS=$(VIEWS) VIEW=layout CORNER=typ MODES="$(MODES)" CONSTRAINTS=constraints \
	  $(PNR) flow/handoff.tcl > $(VIEWS)/layout.log 2>&1 || { tail -n 30 $(VIEWS)/layout.log; exit 1; }
	@if grep -E $(PNR_UNMATCHED) $(VIEWS)/layout.log; then echo "views: constraints match nothing"; exit 1; fi

# Each mode's timing view at each corner is written in a session of its own, which reads that corner's libraries
# alone and the mode's own constraints. The stem is MODE_CORNER.
$(VIEWS)/$(TOP)_%.lib: $(VIEWS_STAMP) $(VIEWS)/$(TOP).spef
	DEF=$(VIEWS_PNR)/6_final.def VIEWS=$(VIEWS) VIEW=timing MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) SDC=constraints/$(word 1,$(subst _, ,$*)).sdc LIB=$@ \
	  $(PNR) flow/handoff.tcl > $(VIEWS)/$*.log 2>&1 || { tail -n 30 $(VIEWS)/$*.log; exit 1; }
	@if grep -E $(PNR_UNMATCHED) $(VIEWS)/$*.log; then echo "$*: constraints match nothing"; exit 1; fi

views: $(LAYOUT_VIEWS) $(VIEWS)/$(TOP).spef $(TIMING_VIEWS) $(VIEWS_GDS)

# FINAL_DB is set after the rule for all, whose prerequisites are read at once.
all: $(FINAL_DB)

# Ports that a mode doesn't use need no arcs in its views: outside test mode scan_out is held low and scan_in reaches
# only the heads of the chains, and in test mode the TAP is held in reset with tdi forced to 0 (doc/test.rst).
VIEW_UNUSED = func:scan_in[*] func:scan_out[*] bist:scan_in[*] bist:scan_out[*] shift:tdi
check-views: views
	python3 scripts/check_views.py --top $(TOP) --views $(VIEWS) --def $(VIEWS_PNR)/6_final.def --gds $(VIEWS_GDS) \
	  --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --rtl $(RTL_FILES) --constraints constraints \
	  --modes $(MODES) --corners-by-speed $(VIEW_CORNERS) --unused $(VIEW_UNUSED)

# Each view timed as its reader would, against sign-off's slack of the same layout at every port, and the hand-off
# SPEF against sign-off's typical parasitics. Both read the sign-off run of the layout, which is no prerequisite, so
# that a missing run fails the check instead of starting one.
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEW_TIMING_DIR = $(VIEWS)/timing_check
VIEW_TIMING = python3 scripts/check_view_timing.py --top $(TOP) --views $(VIEWS) --odb $(VIEWS_DB) \
  --signoff $(VIEWS_SIGNOFF) --constraints constraints --pnr "$(PNR_ONE)" --sta "openroad -threads 1 -no_init -no_splash -exit" \
  --jobs $(THREADS)
.PHONY: check-view-timing check-spef view-timing-faults
check-view-timing: views
	$(VIEW_TIMING) --modes $(MODES) --corners $(VIEW_CORNERS) --build $(VIEW_TIMING_DIR) --table $(VIEWS)/timing_check.txt

check-spef: $(VIEWS)/$(TOP).spef
	python3 scripts/check_spef.py --handoff $(VIEWS)/$(TOP).spef --signoff $(VIEWS_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  --def $(VIEWS_PNR)/6_final.def --report $(VIEWS)/spef_check.txt

# The view timing check must fail on a view with one setup table raised by 0.2 ns (pessimistic) and on one with it
# lowered by 0.2 ns (optimistic), each in a copy of the views.
FAULT_VIEW = func_slow_1p08V_125C
FAULT_PIN = pix_in_data[3]
view-timing-faults: views
	@for delta in 0.2 -0.2; do \
	  faulty=$(VIEWS)/fault_$$delta; rm -rf $$faulty; mkdir -p $$faulty; \
	  cp $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_$(FAULT_VIEW).derate.sdc $$faulty/; \
	  python3 scripts/plant_view.py $(VIEWS)/$(TOP)_$(FAULT_VIEW).lib $$faulty/$(TOP)_$(FAULT_VIEW).lib \
	    --pin '$(FAULT_PIN)' --delta $$delta || exit 1; \
	  if $(VIEW_TIMING) --views $$faulty --modes func --corners slow_1p08V_125C --build $$faulty/check > $$faulty/check.log 2>&1; then \
	    echo "view timing check passed a view with $(FAULT_PIN) setup moved by $$delta ns"; exit 1; fi; \
	  grep -F 'FAIL: func_slow_1p08V_125C: $(FAULT_PIN) setup' $$faulty/check.log > $$faulty/failed.txt \
	    || { echo "the check failed, but not at $(FAULT_PIN):"; tail -n 5 $$faulty/check.log; exit 1; }; \
	  sed 's/^/  /' $$faulty/failed.txt; \
	done
	@echo "view timing faults: the check failed on both planted views"
