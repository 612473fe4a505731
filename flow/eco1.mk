# FUNCTIONAL ECO 1 (RELEASE 1.1)
# A READBACK_SEL write cancels every older read-back. The frozen RTL and
# bench (rtl/, tb/) are never edited: the patches in eco/ are applied to a
# copy under the ECO's own build folder, and the layout change starts from
# the release 1.0.1 routed database that this Makefile builds.
ECO := eco1
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := eco/design.json
ECO_COPIED := $(RTL_FILES) tb/fallow_fac_tb.sv $(wildcard model/*.py)

.PHONY: eco-src eco-bench

# PATCHED COPY
# The copy is made again whenever a frozen file or a patch changes. A patch
# that does not apply cleanly stops the build.
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/src.sum: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call inputs_sum,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/src.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp $(RTL_FILES) $(ECO_SRC)/rtl/
	cp tb/fallow_fac_tb.sv $(ECO_SRC)/tb/
	cp $(wildcard model/*.py) $(ECO_SRC)/model/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	touch $@

# BENCH ON THE PATCHED COPY
# Every run of the ECO's description, in the simulator, as tests/run_bench.sh
# runs the frozen bench. ECO_RUNS narrows it to some runs.
ECO_RUNS ?=

eco-bench: $(ECO_SRC)/applied
	DESIGN_JSON=$(ECO_DESIGN) BENCH_BUILD=$(ECO_DIR)/bench tests/run_bench.sh $(ECO_RUNS)
