override OWN_DIR := $(BUILD)/own_checks
# the layout that the checks judge; make signoff gives them the ECO's
OWN_PNR ?= $(PNR_DIR)
ROUTED_DEF = $(OWN_PNR)/6_final.def
OWN_NETLIST ?= $(if $(wildcard $(OWN_PNR)/6_final.v),$(OWN_PNR)/6_final.v,$(PLACED_NETLIST))
OWN_DB ?= $(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(PNR_DIR)/3_3_detail_place.odb)
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
POWER_DIR = $(OWN_DIR)/power
# one thread a session, for checks that run several sessions side by side
PNR_ONE = laypnr -threads 1 -no_init -no_splash -exit

.PHONY: scan-shift reset-xcheck reset-edges power-density own-checks

scan-shift: $(OWN_NETLIST)
	python3 scripts/scan_shift.py $(OWN_NETLIST) --chains $(PNR_DIR)/scan_chains.txt \
	  --build $(OWN_DIR)/scan_shift --threads $(THREADS)

reset-xcheck: $(OWN_NETLIST)
	python3 scripts/reset_xcheck.py $(OWN_NETLIST) --build $(OWN_DIR)/reset_xcheck --threads $(THREADS)

# The SDF is written from the routed database, whose instance names only the final netlist shares. The files
# are not prerequisites, so that a missing one fails the check instead of building the layout.
reset-edges:
	python3 scripts/reset_edges.py --netlist $(OWN_PNR)/6_final.v --db $(OWN_PNR)/6_final.odb \
	  --parasitics $(SIGNOFF_OUT)/parasitics --pnr "$(PNR)" --build $(OWN_DIR)/reset_edges --threads $(THREADS)

# Before a routed design exists, gate-level activity of the workload and of the BIST window feeds the router's
# grid analysis, which estimates the currents of both cases.
$(POWER_DIR)/activity.json: $(OWN_NETLIST) tests/tb/felsite_tb.sv scripts/power_density.py tools/sim_netlist.py
	python3 scripts/power_density.py activity $(OWN_NETLIST) --build $(POWER_DIR) --threads $(THREADS)

$(POWER_DIR)/%/VSS.em.csv: $(POWER_DIR)/activity.json scripts/power_grid.tcl
	DB=$(OWN_DB) OUT=$(POWER_DIR)/$* SAIF=$(POWER_DIR)/$*.saif SAIF_SCOPE=felsite_tb/dut \
	  SDC=constraints/$(if $(filter bist,$*),bist,func).sdc \
	  $(PNR) scripts/power_grid.tcl > $(POWER_DIR)/$*.grid.log 2>&1 || { tail -n 30 $(POWER_DIR)/$*.grid.log; exit 1; }

# Once a routed design exists, both cases read sign-off's own currents: the workload's from the whole run, or else
# from a run of the power and ir checks alone, and BIST's from the variant -bist, whose workload is the march.
# The grid's shapes are read from the same routed design.
ifneq ($(wildcard $(ROUTED_DEF)),)
WORKLOAD_CURRENTS = $(if $(wildcard $(SIGNOFF_OUT)/ir/VSS.current.csv),$(SIGNOFF_OUT)/ir/VSS.current.csv,$(OWN_DIR)/so_ir/ir/VSS.current.csv)
BIST_CURRENTS = $(if $(wildcard $(SIGNOFF_OUT)-bist/ir/VSS.current.csv),$(SIGNOFF_OUT)-bist/ir/VSS.current.csv,$(OWN_DIR)/so_ir_bist/ir/VSS.current.csv)
GRID_SHAPES = $(OWN_DIR)/grid/shapes.csv
$(OWN_DIR)/so_ir/ir/VSS.current.csv: $(ROUTED_DEF)
	$(SIGNOFF_RUN) --only power,ir --out $(OWN_DIR)/so_ir
$(OWN_DIR)/so_ir_bist/ir/VSS.current.csv: $(ROUTED_DEF)
	$(SIGNOFF_RUN) -D variant=-bist --only power,ir --out $(OWN_DIR)/so_ir_bist
$(GRID_SHAPES): $(ROUTED_DEF) scripts/power_grid.tcl
	@mkdir -p $(@D)
	DB=$(ROUTED_DEF) OUT=$(@D) $(PNR) scripts/power_grid.tcl > $(OWN_DIR)/grid.log 2>&1 || { tail -n 30 $(OWN_DIR)/grid.log; exit 1; }
else
WORKLOAD_CURRENTS = $(POWER_DIR)/workload/VSS.em.csv
BIST_CURRENTS = $(POWER_DIR)/bist/VSS.em.csv
GRID_SHAPES = $(POWER_DIR)/bist/shapes.csv
endif

power-density: $(WORKLOAD_CURRENTS) $(BIST_CURRENTS) $(GRID_SHAPES)
	python3 scripts/power_density.py check --case workload=$(dir $(WORKLOAD_CURRENTS)) --case bist=$(dir $(BIST_CURRENTS)) \
	  --shapes $(GRID_SHAPES) --lef $(TECH_LEF)

own-checks: scan-shift reset-xcheck reset-edges power-density
