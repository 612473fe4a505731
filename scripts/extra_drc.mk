# EXTRA DRC RULES
# The kit's extra rules (sg13g2_maximal.drc), which sign-off leaves out on a
# release of this size. The rules are dealt out to THREADS KLayout runs of one
# thread each, about 4 GB apiece. GDS may name any layout whose top cell is
# TOP, such as the sample of the planted fault.
GDS ?= $(FINAL).gds
EXTRA_DRC_DIR ?= $(BUILD)/checks/extra_drc
EXTRA_DRC_TIMEOUT ?= 180

.PHONY: extra-drc
extra-drc: $(GDS)
	python3 scripts/extra_drc.py $(GDS) --top $(TOP) --jobs $(THREADS) --timeout $(EXTRA_DRC_TIMEOUT) \
	    --out $(EXTRA_DRC_DIR)

# The clean sample, which the planted fault writes over with its own.
$(BUILD)/checks/extra_drc_sample.gds: tests/faults/extra_drc_sample.py
	python3 $< --clean $@

# The planted fault: a Metal2 island under the area of rule M2.d, which only
# the extra rules check.
$(BUILD)/checks/extra_drc_fault.gds: tests/faults/extra_drc_sample.py
	python3 $< $@
