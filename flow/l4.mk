# FOUR-LANE DERIVATIVE (fallow_fac_l4)
# The three-lane block's function at four lanes, as a block of its own. Its
# sources are derived from the patched copy (make eco-src) under the derivative's
# build folder, and every stage of the flow runs again for it, in a make of
# its own with BLOCK = fallow_fac_l4 and BUILD = $(L4_BUILD): the same
# scripts, its own settings file (flow/blocks/fallow_fac_l4.tcl), description
# (l4/design.json) and build folder. make l4-TARGET runs TARGET so, for
# example make l4-place or make l4-gds.
L4 := fallow_fac_l4
L4_BUILD := $(BUILD)/l4
# The layout repeats exactly only at one thread count.
L4_THREADS := 6
L4_SRC := $(L4_BUILD)/src
L4_DESIGN := l4/design.json

.PHONY: l4-src

l4-src: $(L4_SRC)/derived

$(L4_SRC)/src.sum: $(ECO_SRC)/applied l4/derive.py FORCE
	$(call inputs_sum,$(ECO_COPIED) $(ECO_PATCHES) l4/derive.py)

$(L4_SRC)/derived: $(L4_SRC)/src.sum
	python3 l4/derive.py $(ECO_SRC) $(L4_SRC)
	touch $@

# Sign-off runs the bench on the derivative's own cases, so they come first.
l4-signoff-block: $(L4_SRC)/derived l4-cases FORCE
	$(MAKE) --no-print-directory BLOCK=$(L4) BLOCK_DESIGN=$(L4_DESIGN) BUILD=$(L4_BUILD) THREADS=$(L4_THREADS) signoff-block

l4-%: $(L4_SRC)/derived FORCE
	$(MAKE) --no-print-directory BLOCK=$(L4) BLOCK_DESIGN=$(L4_DESIGN) BUILD=$(L4_BUILD) THREADS=$(L4_THREADS) $*

# The derivative's own checks add the four-state and reset-order benches on
# its sources, the table of SRAM and error-unit paths and the reset-assertion
# check.
ifeq ($(BLOCK),$(L4))
BLOCK_CHECKS := xcheck reset-order sram-paths reset-crossings
# The derivative also hands off its SDC, whose first line names its writer.
VIEW_HEADERS = $(VIEWS_DIR)/$(TOP).sdc
endif
