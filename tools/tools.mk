KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
BENCH = python3 tools/bench.py
EQ = eqcheck
EQ_INPUTS = $(wildcard tools/eqcheck/*)

TOOL_VERSIONS := $(shell for tool in gatesyn laypnr eqcheck; do $$tool --version 2>&1 | head -n 1; done)

SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
            $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	TOP=$(TOP) THREADS=$(THREADS) MACROS="$(MACROS)" RTL_FILES="$(RTL_FILES)" SDC=$(FUNC_SDC) \
	  STAGES=$(SYNTH_DIR)/stages NETLIST=$@ REPORTS=$(SYNTH_DIR) \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/$(TOP).cells.txt

# A stage log with a constraint that matches nothing fails the stage.
PNR_UNMATCHED = '\[WARNING STA-[0-9]+\] .* not found\.|\[WARNING STA-0471\]'

define pnr_stage
	@mkdir -p $(PNR_DIR)
	BUILD=$(PNR_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) \
	  $(PNR) $(2) > $(PNR_DIR)/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
	@if grep -E $(PNR_UNMATCHED) $(PNR_DIR)/$(1).log; then echo "$(1): constraints match nothing"; exit 1; fi
endef

# constraints of every mode on the placed design
define pnr_check
	@mkdir -p $(CHECK_DIR)
	for mode in $(MODES); do \
	  DB=$(1) MODE=$$mode ENDPOINTS=$(CHECK_DIR)/$$mode.endpoints $(PNR) constraints/check_constraints.tcl > $(CHECK_DIR)/$$mode.log 2>&1 \
	    || { tail -n 30 $(CHECK_DIR)/$$mode.log; exit 1; }; \
	  if grep -E $(PNR_UNMATCHED) $(CHECK_DIR)/$$mode.log; then echo "$$mode: constraints match nothing"; exit 1; fi; \
	done
endef

# Equivalence runs in the real folder, since the checker refuses paths through links and inputs beside its job.
# A copy of the netlist has its scan_out pads tied low as in the RTL, and the scan flops are compared in
# functional mode.
EQ_RUN := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/eqcheck

$(EQ_RUN)/pass: $(STAMPS)/equivalence.sha
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --threads $(THREADS) \
	  --findings $(EQ_RUN)/in/ref.found -o $(EQ_RUN)/in/ref.v $(RTL_FILES) > $(EQ_RUN)/ref.log 2>&1 || { tail -n 30 $(EQ_RUN)/ref.log; exit 1; }
	cp $(PLACED_NETLIST) $(EQ_RUN)/in/net.v
	cp tools/eqcheck/pads.lib $(EQ_RUN)/in/pads.lib
	cp -r $(SYNTH_DIR)/stages $(EQ_RUN)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@CLOCKS@|$(foreach port,$(CLOCK_PORTS),'$(port)',)|" \
	  -e "s|@LIBERTY@|$(foreach lib,$(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)),'$(lib)',) 'in/pads.lib'|" \
	  -e 's|,\]|]|g' tools/eqcheck/job.yaml > $(EQ_RUN)/job.yaml
	cd $(EQ_RUN) && $(EQ) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' $(EQ_RUN)/eqcheck.log | tail -n 1; exit $$status
	touch $@
