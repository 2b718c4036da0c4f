# package pad table, generated from the final database and layout
PAD_TABLE = flow/pad_table.csv
PAD_TABLE_DOC = doc/pad_table.rst
PAD_TABLE_CHECK = $(BUILD)/pad_table
PYTHON_EXE ?= python3

.PHONY: pad-table check-pad-table

# The final database and layout are read as they stand and are no prerequisites, so that a table never starts
# a layout run. Build them first.
pad-table:
	$(PYTHON_EXE) scripts/pad_table.py --top $(TOP) --odb $(FINAL_DB) --gds $(FINAL_GDS) \
	  --csv $(PAD_TABLE) --rst $(PAD_TABLE_DOC)

check-pad-table:
	@rm -rf $(PAD_TABLE_CHECK) && mkdir -p $(PAD_TABLE_CHECK)
	$(PYTHON_EXE) scripts/pad_table.py --top $(TOP) --odb $(FINAL_DB) --gds $(FINAL_GDS) \
	  --csv $(PAD_TABLE_CHECK)/$(notdir $(PAD_TABLE)) --rst $(PAD_TABLE_CHECK)/$(notdir $(PAD_TABLE_DOC))
	@diff -u $(PAD_TABLE) $(PAD_TABLE_CHECK)/$(notdir $(PAD_TABLE)) && diff -u $(PAD_TABLE_DOC) $(PAD_TABLE_CHECK)/$(notdir $(PAD_TABLE_DOC)) \
	  || { echo "pad table: $(PAD_TABLE) or $(PAD_TABLE_DOC) differs from $(BUILD)/final, run make pad-table"; exit 1; }
	@echo "pad table: $(PAD_TABLE) and $(PAD_TABLE_DOC) match $(BUILD)/final"
