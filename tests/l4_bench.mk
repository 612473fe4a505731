# FOUR-LANE BENCH (fallow_fac_l4)
# The derivative's bench is the three-lane block's patched bench as make l4-src derives
# it: its device is fallow_fac_l4, it fails unless ID reports four lanes, and
# it reads the cases below instead of tests/cases.
L4_CASES := $(L4_BUILD)/cases
L4_CASES_GEN := $(L4_BUILD)/cases_gen

.PHONY: l4-cases l4-bench l4-bench-three-lanes

# CASES
# The three-lane block's cases at four lanes, and the derivative's own. The
# generators run beside the patched model of the derivative's source copy,
# so that they import that model and not the frozen one.
L4_GENERATORS := scripts/gen_cases.py eco2/gen_reference_cases.py eco3/gen_sign_cases.py eco4/gen_identification_cases.py \
                 l4/gen_extra_cases.py

l4-cases: $(L4_CASES_GEN)/written

$(L4_CASES_GEN)/cases.sum: $(L4_SRC)/derived $(L4_GENERATORS) FORCE
	$(call inputs_sum,$(L4_SRC)/model/fallow_fac_model.py $(L4_SRC)/scripts/gen_tables.py $(L4_GENERATORS))

$(L4_CASES_GEN)/written: $(L4_CASES_GEN)/cases.sum
	rm -rf $(L4_CASES) $(L4_CASES_GEN)/model $(L4_CASES_GEN)/scripts
	mkdir -p $(L4_CASES_GEN)/scripts
	cp -r $(L4_SRC)/model $(L4_CASES_GEN)/
	cp $(L4_SRC)/scripts/gen_tables.py $(L4_GENERATORS) $(L4_CASES_GEN)/scripts/
	python3 $(L4_CASES_GEN)/scripts/gen_cases.py --lanes 4 --out $(L4_CASES) | tee $(L4_CASES_GEN)/cases.log
	python3 $(L4_CASES_GEN)/scripts/gen_extra_cases.py --out $(L4_CASES) | tee -a $(L4_CASES_GEN)/cases.log
	python3 $(L4_CASES_GEN)/scripts/gen_reference_cases.py --lanes 4 --out $(L4_CASES) | tee -a $(L4_CASES_GEN)/cases.log
	python3 $(L4_CASES_GEN)/scripts/gen_sign_cases.py --lanes 4 --out $(L4_CASES) | tee -a $(L4_CASES_GEN)/cases.log
	python3 $(L4_CASES_GEN)/scripts/gen_identification_cases.py --lanes 4 --out $(L4_CASES) | tee -a $(L4_CASES_GEN)/cases.log
	touch $@

# RUNS
# Every run of l4/design.json and of the derivative's extra bench, as
# eco-bench runs the three-lane block's. L4_RUNS narrows it to some runs.
L4_RUNS ?=

l4-bench: $(L4_SRC)/derived $(L4_CASES_GEN)/written
	DESIGN_JSON=$(L4_DESIGN) BENCH_CONFIG=signoff/$(L4).toml BENCH_BUILD=$(L4_BUILD)/bench tests/run_bench.sh $(L4_RUNS)

# BENCH ON A THREE-LANE COPY
# The derivative's sources with NUM_LANES = 3 in the top file, under the
# derivative's bench and cases. The bench must fail there on the lane count
# that ID reports. The target succeeds only if the copy elaborates, the bench
# fails and the lane-count error is printed, and it lists the failing checks.
L4_THREE_LANES := $(L4_BUILD)/d3

l4-bench-three-lanes: $(L4_SRC)/derived $(L4_CASES_GEN)/written
	rm -rf $(L4_THREE_LANES)
	mkdir -p $(L4_THREE_LANES)/rtl
	sed -E 's/^(    parameter NUM_LANES = )4$$/\13/' $(L4_SRC)/rtl/$(L4).v > $(L4_THREE_LANES)/rtl/$(L4).v
	grep -qx '    parameter NUM_LANES = 3' $(L4_THREE_LANES)/rtl/$(L4).v
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] if f.endswith("/" + sys.argv[3] + ".v") else f for f in d["files"]]; \
	    json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	    $(L4_DESIGN) $(L4_THREE_LANES)/rtl/$(L4).v $(L4) $(L4_THREE_LANES)/design.json
	grep -q '"$(L4_THREE_LANES)/rtl/$(L4).v"' $(L4_THREE_LANES)/design.json
	status=0; \
	DESIGN_JSON=$(L4_THREE_LANES)/design.json BENCH_BUILD=$(L4_THREE_LANES)/bench tests/run_bench.sh $(L4_RUNS) \
	    | tee $(L4_THREE_LANES)/bench.log || status=$$?; \
	if ! grep -q '^elaboration ' $(L4_THREE_LANES)/bench.log; then \
	    echo "l4-bench-three-lanes: FAIL, the bench did not elaborate on the three-lane copy"; exit 1; \
	fi; \
	echo "failing checks on the three-lane copy:"; \
	for log in $(L4_THREE_LANES)/bench/*.log; do \
	    [ "$$log" = $(L4_THREE_LANES)/bench/elaborate.log ] && continue; \
	    grep -E '^(ERROR|BENCH FAIL)' "$$log" | head -n 3 | sed "s|^|  $$(basename $$log .log): |"; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "l4-bench-three-lanes: FAIL, the bench passes on the three-lane copy"; exit 1; \
	fi; \
	if ! grep -q 'ID gives 3 lanes, expected 4' $(L4_THREE_LANES)/bench/*.log; then \
	    echo "l4-bench-three-lanes: FAIL, no run reported the lane count"; exit 1; \
	fi; \
	echo "l4-bench-three-lanes: pass, the bench fails on the three-lane copy" \
	    "($$(grep -c ' FAIL ' $(L4_THREE_LANES)/bench.log) runs fail," \
	    "$$(grep -l 'ID gives 3 lanes, expected 4' $(L4_THREE_LANES)/bench/*.log | wc -l) on the lane count)"
