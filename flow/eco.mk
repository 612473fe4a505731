# THREE-LANE BLOCK WITH ITS FUNCTIONAL CHANGES (RELEASE 1.4)
# The frozen RTL, bench and model (rtl/, tb/, model/) are never edited. The
# patches of ECO 1 (eco/), ECO 2 (eco2/), ECO 3 (eco3/) and ECO 4 (eco4/) are applied in that order to a
# copy under the block's own build folder, and every stage of the flow runs on
# that copy, in a make of its own with BUILD = $(ECO_BUILD): make eco-TARGET
# runs TARGET so, for example make eco-place or make eco-gds. ECO 1's edit of
# the release 1.0.1 routed layout (flow/eco1.mk) is no longer part of the build.
ECO := eco1
ECO_BUILD := $(BUILD)/eco
ECO_DIR := $(ECO_BUILD)
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := eco/design.json
ECO_CONFIG := signoff/fallow_fac_$(ECO).toml
ECO_RTL_PATCHES := eco/rtl.patch eco2/rtl.patch eco3/rtl.patch eco4/rtl.patch
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard eco3/*.patch)) \
               $(sort $(wildcard eco4/*.patch))
ECO_COPIED := $(RTL_FILES) tb/fallow_fac_tb.sv $(wildcard model/*.py) scripts/gen_tables.py

.PHONY: eco-src eco-cases eco-bench eco-bench-frozen eco-bench-released eco-bench-release-1.2 eco-bench-release-1.3 \
        eco-model signoff-eco

# PATCHED COPY
# The copy is made again whenever a frozen file or a patch changes. A patch
# that does not apply cleanly stops the build. The model's table script comes
# along, since the model imports it from beside its own folder. A patch left
# with no file in it (as a planted fault leaves one) changes nothing.
# $(call patched_copy,FOLDER,PATCHES)
define patched_copy
	rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/scripts
	mkdir -p $(1)/rtl $(1)/tb $(1)/model $(1)/scripts
	cp $(RTL_FILES) $(1)/rtl/
	cp tb/fallow_fac_tb.sv $(1)/tb/
	cp $(wildcard model/*.py) $(1)/model/
	cp scripts/gen_tables.py $(1)/scripts/
	for patch in $(2); do \
	    grep -q '^--- ' $$patch || continue; \
	    patch -p1 -d $(1) --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
endef

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/src.sum: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call inputs_sum,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/src.sum
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))
	touch $@

# CASES
# The bench's model cases at three lanes and ECO 2's own, from the patched
# model. The generators run beside a copy of it, so that they import that
# model and not the frozen one.
ECO_CASES := $(ECO_BUILD)/cases
ECO_CASES_GEN := $(ECO_BUILD)/cases_gen
ECO_GENERATORS := scripts/gen_cases.py eco2/gen_reference_cases.py eco3/gen_sign_cases.py eco4/gen_identification_cases.py

eco-cases: $(ECO_CASES_GEN)/written

$(ECO_CASES_GEN)/cases.sum: $(ECO_SRC)/applied $(ECO_GENERATORS) FORCE
	$(call inputs_sum,$(ECO_SRC)/model/fallow_fac_model.py $(ECO_SRC)/scripts/gen_tables.py $(ECO_GENERATORS))

$(ECO_CASES_GEN)/written: $(ECO_CASES_GEN)/cases.sum
	rm -rf $(ECO_CASES) $(ECO_CASES_GEN)/model $(ECO_CASES_GEN)/scripts
	mkdir -p $(ECO_CASES_GEN)/scripts
	cp -r $(ECO_SRC)/model $(ECO_CASES_GEN)/
	cp $(ECO_SRC)/scripts/gen_tables.py $(ECO_GENERATORS) $(ECO_CASES_GEN)/scripts/
	python3 $(ECO_CASES_GEN)/scripts/gen_cases.py --lanes 3 --out $(ECO_CASES) | tee $(ECO_CASES_GEN)/cases.log
	python3 $(ECO_CASES_GEN)/scripts/gen_reference_cases.py --lanes 3 --out $(ECO_CASES) | tee -a $(ECO_CASES_GEN)/cases.log
	python3 $(ECO_CASES_GEN)/scripts/gen_sign_cases.py --lanes 3 --out $(ECO_CASES) | tee -a $(ECO_CASES_GEN)/cases.log
	python3 $(ECO_CASES_GEN)/scripts/gen_identification_cases.py --lanes 3 --out $(ECO_CASES) | tee -a $(ECO_CASES_GEN)/cases.log
	touch $@

# The patched model's own tests.
eco-model: $(ECO_SRC)/applied
	cd $(ECO_SRC)/model && python3 test_model.py

# BENCH ON THE PATCHED COPY
# Every run of the block's description and of its configuration's extra
# bench, in the simulator, as tests/run_bench.sh runs the frozen bench.
# ECO_RUNS narrows it to some runs.
ECO_RUNS ?=

eco-bench: $(ECO_SRC)/applied $(ECO_CASES_GEN)/written
	DESIGN_JSON=$(ECO_DESIGN) BENCH_CONFIG=$(ECO_CONFIG) BENCH_BUILD=$(ECO_BUILD)/bench tests/run_bench.sh $(ECO_RUNS)

# PATCHED BENCH ON EARLIER RTL
# The patched bench, model and cases on a copy that leaves out some RTL
# patches, run as eco-bench runs the patched copy, with every run's error
# limit raised so that each failing check prints. The target succeeds only if
# the copy elaborates and every run named in $(3) fails (any run at all, if
# none is named), and it prints the checks that failed.
# $(call bench_without,FOLDER,PATCHES LEFT OUT,RUNS THAT MUST FAIL,TARGET)
define bench_without
	rm -rf $(1)
	$(call patched_copy,$(1)/src,$(filter-out $(2),$(ECO_PATCHES)))
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    move = lambda path: path.replace("$(ECO_SRC)/", sys.argv[2] + "/src/", 1); \
	    d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	    d["model"] = move(d["model"]); d["bench"]["plusargs"] = [p + " +max_errors=1000" for p in d["bench"]["plusargs"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_DESIGN) $(1) $(1)/design.json
	status=0; \
	DESIGN_JSON=$(1)/design.json BENCH_CONFIG=$(ECO_CONFIG) BENCH_BUILD=$(1)/bench tests/run_bench.sh $(ECO_RUNS) \
	    | tee $(1)/bench.log || status=$$?; \
	if ! grep -q '^elaboration ' $(1)/bench.log; then \
	    echo "$(4): FAIL, the patched bench did not elaborate"; exit 1; \
	fi; \
	echo "failing checks:"; \
	for log in $(1)/bench/*.log; do \
	    [ "$$log" = $(1)/bench/elaborate.log ] && continue; \
	    grep -E '^(ERROR|BENCH FAIL)' "$$log" | head -n 5 | sed "s|^|  $$(basename $$log .log): |"; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "$(4): FAIL, the patched bench passes"; exit 1; \
	fi; \
	missed=""; \
	for run in $(3); do \
	    if ! grep -qE "^$$run(,[^ ]*)? +FAIL " $(1)/bench.log || grep -qE "^$$run(,[^ ]*)? +pass " $(1)/bench.log; then \
	        missed="$$missed $$run"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then \
	    echo "$(4): FAIL, these runs pass:$$missed"; exit 1; \
	fi; \
	echo "$(4): pass, $$(grep -c ' FAIL ' $(1)/bench.log) runs fail"
endef

# On the frozen RTL, with neither ECO's RTL change.
ECO_FROZEN := $(ECO_BUILD)/frozen

eco-bench-frozen: $(ECO_COPIED) $(ECO_PATCHES) $(ECO_DESIGN) $(ECO_CASES_GEN)/written
	$(call bench_without,$(ECO_FROZEN),$(ECO_RTL_PATCHES),,eco-bench-frozen)

# On release 1.1's RTL, with ECO 1's RTL change and without ECO 2's, ECO 3's or ECO 4's.
# Each run that ECO 2 adds must fail there.
ECO_RELEASED := $(ECO_BUILD)/released
ECO2_RUNS := fe_reset_slot fe_late_release sym_reset reference_bpsk

eco-bench-released: $(ECO_COPIED) $(ECO_PATCHES) $(ECO_DESIGN) $(ECO_CASES_GEN)/written
	$(call bench_without,$(ECO_RELEASED),eco2/rtl.patch eco3/rtl.patch eco4/rtl.patch,$(ECO2_RUNS),eco-bench-released)

# On release 1.2's RTL, with ECO 1's and ECO 2's RTL changes and without ECO 3's or ECO 4's.
# Each run that ECO 3 adds must fail there.
ECO_RELEASE_12 := $(ECO_BUILD)/release_1.2
ECO3_RUNS := reference_constellation reference_sync reference_move reference_interference

eco-bench-release-1.2: $(ECO_COPIED) $(ECO_PATCHES) $(ECO_DESIGN) $(ECO_CASES_GEN)/written
	$(call bench_without,$(ECO_RELEASE_12),eco3/rtl.patch eco4/rtl.patch,$(ECO3_RUNS),eco-bench-release-1.2)

# On release 1.3's RTL, with the RTL changes of ECO 1 to ECO 3 and without ECO 4's.
# Each run that ECO 4 adds must fail there.
ECO_RELEASE_13 := $(ECO_BUILD)/release_1.3
ECO4_RUNS := reference_identification reference_identification_unsmoothed reference_echo

eco-bench-release-1.3: $(ECO_COPIED) $(ECO_PATCHES) $(ECO_DESIGN) $(ECO_CASES_GEN)/written
	$(call bench_without,$(ECO_RELEASE_13),eco4/rtl.patch,$(ECO4_RUNS),eco-bench-release-1.3)

# LAYOUT AND SIGN-OFF
# The block's own checks add the four-state and reset-order benches on the
# patched copy, as for the derivative, and the reset-assertion check.
ECO_VARS := BLOCK=fallow_fac BLOCK_DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD) SIGNOFF_CONFIG=$(ECO_CONFIG)

ifeq ($(BLOCK_DESIGN),$(ECO_DESIGN))
BLOCK_CHECKS := xcheck reset-order reset-crossings
endif

# Sign-off runs the bench on the block's own cases, so they come first.
signoff-eco: $(ECO_SRC)/applied $(ECO_CASES_GEN)/written FORCE
	$(MAKE) --no-print-directory $(ECO_VARS) signoff-block

eco-%: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory $(ECO_VARS) $*
