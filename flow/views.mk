# hand-off views of the final layout after the ECO; eco1-views writes those of ECO 1 with the same rules
VIEWS_PNR ?= $(PNR_DIR)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_STAMP ?= $(STAMPS)/views.sha
VIEWS ?= $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LAYOUT_VIEWS = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(MODES:%=$(VIEWS)/$(TOP)_%.sdc)
TIMING_VIEWS = $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib)

.PHONY: check-views

$(VIEWS_STAMP): $(VIEWS_PNR)/6_final.def flow/handoff.tcl flow/views.mk $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp,$(MODES) $(VIEW_CORNERS))

# abstract, netlist, nominal parasitics and the constraints of each mode
$(LAYOUT_VIEWS) &: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS)
	DEF=$(VIEWS_PNR)/6_final.def VIEWS=$(VIEWS) VIEW=layout CORNER=typ MODES="$(MODES)" CONSTRAINTS=constraints \
	  $(PNR) flow/handoff.tcl > $(VIEWS)/layout.log 2>&1 || { tail -n 30 $(VIEWS)/layout.log; exit 1; }
	@if grep -E $(PNR_UNMATCHED) $(VIEWS)/layout.log; then echo "views: constraints match nothing"; exit 1; fi

# Each corner's timing view is written in a session of its own, which reads that corner's libraries alone.
$(VIEWS)/$(TOP)_%.lib: $(VIEWS_STAMP) $(VIEWS)/$(TOP).spef
	DEF=$(VIEWS_PNR)/6_final.def VIEWS=$(VIEWS) VIEW=timing CORNER=$(firstword $(subst _, ,$*)) SDC=$(FUNC_SDC) LIB=$@ \
	  $(PNR) flow/handoff.tcl > $(VIEWS)/$*.log 2>&1 || { tail -n 30 $(VIEWS)/$*.log; exit 1; }
	@if grep -E $(PNR_UNMATCHED) $(VIEWS)/$*.log; then echo "$*: constraints match nothing"; exit 1; fi

views: $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(VIEWS_GDS)

# FINAL_DB is set after the rule for all, whose prerequisites are read at once.
all: $(FINAL_DB)

# In functional mode test_mode holds every scan_out low, and scan_in reaches only the heads of the chains, which
# the pixel clock captures. Their budgets against tck apply in shift mode, which has no timing view.
check-views: views
	python3 scripts/check_views.py --top $(TOP) --views $(VIEWS) --def $(VIEWS_PNR)/6_final.def --gds $(VIEWS_GDS) \
	  --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --rtl $(RTL_FILES) --constraints constraints \
	  --modes $(MODES) --timing-mode func --corners-by-speed $(VIEW_CORNERS) --no-arcs 'scan_in[*]' 'scan_out[*]'
