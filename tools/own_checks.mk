override OWN_DIR := $(BUILD)/own_checks
ROUTED_DEF = $(PNR_DIR)/6_final.def
OWN_NETLIST ?= $(if $(wildcard $(PNR_DIR)/6_final.v),$(PNR_DIR)/6_final.v,$(PLACED_NETLIST))
OWN_DB ?= $(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(PNR_DIR)/3_3_detail_place.odb)
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
POWER_DIR = $(OWN_DIR)/power

.PHONY: scan-shift reset-xcheck reset-edges power-density own-checks

scan-shift: $(OWN_NETLIST)
	python3 scripts/scan_shift.py $(OWN_NETLIST) --chains $(PNR_DIR)/scan_chains.txt \
	  --build $(OWN_DIR)/scan_shift --threads $(THREADS)

reset-xcheck: $(OWN_NETLIST)
	python3 scripts/reset_xcheck.py $(OWN_NETLIST) --build $(OWN_DIR)/reset_xcheck --threads $(THREADS)

# The SDF is written from the routed database, whose instance names only the final netlist shares. The files
# are not prerequisites, so that a missing one fails the check instead of building the layout.
reset-edges:
	python3 scripts/reset_edges.py --netlist $(PNR_DIR)/6_final.v --db $(PNR_DIR)/6_final.odb \
	  --parasitics $(SIGNOFF_OUT)/parasitics --pnr "$(PNR)" --build $(OWN_DIR)/reset_edges --threads $(THREADS)

# Gate-level activity of the workload and of the BIST window feeds the router's grid analysis. Once a routed
# design exists, sign-off's own power and ir figures replace the workload's estimate.
$(POWER_DIR)/activity.json: $(OWN_NETLIST) tests/tb/felsite_tb.sv scripts/power_density.py tools/sim_netlist.py
	python3 scripts/power_density.py activity $(OWN_NETLIST) --build $(POWER_DIR) --threads $(THREADS)

$(POWER_DIR)/%/VSS.em.csv: $(POWER_DIR)/activity.json scripts/power_grid.tcl
	DB=$(OWN_DB) OUT=$(POWER_DIR)/$* SAIF=$(POWER_DIR)/$*.saif SAIF_SCOPE=felsite_tb/dut \
	  SDC=constraints/$(if $(filter bist,$*),bist,func).sdc \
	  $(PNR) scripts/power_grid.tcl > $(POWER_DIR)/$*.grid.log 2>&1 || { tail -n 30 $(POWER_DIR)/$*.grid.log; exit 1; }

# After a whole sign-off run of this build its own currents are read; otherwise a run of the power and ir
# checks alone makes them.
ifneq ($(wildcard $(ROUTED_DEF)),)
WORKLOAD_CURRENTS = $(if $(wildcard $(SIGNOFF_OUT)/ir/VSS.current.csv),$(SIGNOFF_OUT)/ir/VSS.current.csv,$(OWN_DIR)/so_ir/ir/VSS.current.csv)
$(OWN_DIR)/so_ir/ir/VSS.current.csv: $(ROUTED_DEF)
	$(SIGNOFF_RUN) --only power,ir --out $(OWN_DIR)/so_ir
else
WORKLOAD_CURRENTS = $(POWER_DIR)/workload/VSS.em.csv
endif

power-density: $(WORKLOAD_CURRENTS) $(POWER_DIR)/bist/VSS.em.csv
	python3 scripts/power_density.py check --case workload=$(dir $(WORKLOAD_CURRENTS)) --case bist=$(POWER_DIR)/bist \
	  --shapes $(POWER_DIR)/bist/shapes.csv --lef $(TECH_LEF)

own-checks: scan-shift reset-xcheck reset-edges power-density
