# ECO 1 ON THE RELEASE 1.0.1 ROUTED LAYOUT (RELEASE 1.1)
# Not included by the Makefile since release 1.2 lays the three-lane block out
# anew. It ran, with flow/eco1.tcl and its scripts, at commit 6a6b513.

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
ECO_COPIED := $(RTL_FILES) tb/fallow_fac_tb.sv $(wildcard model/*.py) scripts/gen_tables.py

.PHONY: eco-src eco-bench

# PATCHED COPY
# The copy is made again whenever a frozen file or a patch changes. A patch
# that does not apply cleanly stops the build. The model's table script comes
# along, since the model imports it from beside its own folder.
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/src.sum: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call inputs_sum,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/src.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/scripts
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/scripts
	cp $(RTL_FILES) $(ECO_SRC)/rtl/
	cp tb/fallow_fac_tb.sv $(ECO_SRC)/tb/
	cp $(wildcard model/*.py) $(ECO_SRC)/model/
	cp scripts/gen_tables.py $(ECO_SRC)/scripts/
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

# PATCHED BENCH ON THE FROZEN RTL
# The ECO's bench and model patches (every patch but eco/rtl.patch) on a copy
# of the frozen RTL, run as eco-bench runs the patched copy, with every run's
# error limit raised so that each failing check prints. The bench must fail
# there: the target succeeds only if it elaborates and at least one run fails,
# and it prints the checks that failed. ECO_RUNS narrows it as for eco-bench.
ECO_FROZEN := $(ECO_DIR)/frozen
ECO_FROZEN_PATCHES := $(filter-out eco/rtl.patch,$(ECO_PATCHES))

.PHONY: eco-bench-frozen

eco-bench-frozen: $(ECO_COPIED) $(ECO_PATCHES) $(ECO_DESIGN)
	rm -rf $(ECO_FROZEN)
	mkdir -p $(ECO_FROZEN)/src/rtl $(ECO_FROZEN)/src/tb $(ECO_FROZEN)/src/model $(ECO_FROZEN)/src/scripts
	cp $(RTL_FILES) $(ECO_FROZEN)/src/rtl/
	cp tb/fallow_fac_tb.sv $(ECO_FROZEN)/src/tb/
	cp $(wildcard model/*.py) $(ECO_FROZEN)/src/model/
	cp scripts/gen_tables.py $(ECO_FROZEN)/src/scripts/
	for patch in $(ECO_FROZEN_PATCHES); do \
	    patch -p1 -d $(ECO_FROZEN)/src --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    move = lambda path: path.replace("build/eco/src/", sys.argv[2] + "/src/", 1); \
	    d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	    d["model"] = move(d["model"]); d["bench"]["plusargs"] = [p + " +max_errors=1000" for p in d["bench"]["plusargs"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_DESIGN) $(ECO_FROZEN) $(ECO_FROZEN)/design.json
	status=0; \
	DESIGN_JSON=$(ECO_FROZEN)/design.json BENCH_BUILD=$(ECO_FROZEN)/bench tests/run_bench.sh $(ECO_RUNS) \
	    | tee $(ECO_FROZEN)/bench.log || status=$$?; \
	if ! grep -q '^elaboration ' $(ECO_FROZEN)/bench.log; then \
	    echo "eco-bench-frozen: FAIL, the patched bench did not elaborate on the frozen RTL"; exit 1; \
	fi; \
	echo "failing checks on the frozen RTL:"; \
	for log in $(ECO_FROZEN)/bench/*.log; do \
	    [ "$$log" = $(ECO_FROZEN)/bench/elaborate.log ] && continue; \
	    grep -E '^(ERROR|BENCH FAIL)' "$$log" | sed "s|^|  $$(basename $$log .log): |"; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "eco-bench-frozen: FAIL, the patched bench passes on the frozen RTL"; exit 1; \
	fi; \
	echo "eco-bench-frozen: pass, the patched bench fails on the frozen RTL ($$(grep -c ' FAIL ' $(ECO_FROZEN)/bench.log) runs fail)"

# RESYNTHESIS OF THE PATCHED RTL
# The same script and settings as the frozen design, on the patched copy.
# Its netlist is the reference that the ECO layout is proved equal to.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/synth.sum: $(ECO_SRC)/applied tools/synth.tcl $(SDC) $(SIGNOFF_HELPER) $(SETUP_FILES) \
                            flow/scan_swap.py FORCE
	$(call inputs_sum,$(ECO_RTL_FILES) tools/synth.tcl $(SDC) $(SIGNOFF_HELPER) $(SETUP_FILES) flow/scan_swap.py,$(TOP) $(NUM_LANES) $(UNITS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.sum
	rm -f $(ECO_SYNTH_DIR)/run_record.json
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	    $(call synthesize,tools/synth.tcl,$(ECO_SYNTH_DIR)/run_record.json,$(ECO_SYNTH_DIR)/synth.log)
	python3 flow/scan_swap.py $(ECO_SYNTH_DIR)/$(TOP).mapped.v $(SETUP_DIR)/scan_flops.txt -o $@

# ECO ON THE ROUTED LAYOUT
# The edit starts from the release 1.0.1 routed database and writes only
# under the ECO's own folder.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_EDIT := $(ECO_FLOW_DIR)/eco1
export ECO_FLOW_DIR

ECO_WIRED_SITES := $(ECO_FLOW_DIR)/wired_sites.txt
export ECO_WIRED_SITES

.PHONY: eco-edit
eco-edit: $(ECO_EDIT).odb

$(ECO_WIRED_SITES): $(FINAL).def flow/eco1_wired_sites.py
	mkdir -p $(@D)
	python3 flow/eco1_wired_sites.py $(FINAL).def -o $@

$(ECO_EDIT).sum: flow/eco1.tcl $(FINAL).odb $(ECO_WIRED_SITES) $(LAYOUT_COMMON) FORCE
	$(call inputs_sum,flow/eco1.tcl $(FINAL).odb $(ECO_WIRED_SITES) $(LAYOUT_COMMON))

$(ECO_EDIT).odb: $(ECO_EDIT).sum
	$(call place_and_route,flow/eco1.tcl,$(ECO_EDIT).log)

# TIMING OF THE TOUCHED PATHS
# Every endpoint behind a touched net, on sign-off's extraction of the edited
# layout, at the slow and the fast corner in both modes, one session each,
# and the same endpoints on the start layout for comparison.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_TIMED ?= $(ECO_EDIT)
ECO_TIMED_PARASITICS ?= $(ECO_CHECKS_DIR)/parasitics_edit
ECO_TIMING_DIR ?= $(ECO_CHECKS_DIR)/timing_edit
ECO_TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))

.PHONY: eco-timing
# ECO_EXTRACT=0 times the extraction as it stands.
ECO_EXTRACT ?= 1

eco-timing: $(ECO_TIMED).def
	$(if $(filter 0,$(ECO_EXTRACT)),,$(MAKE) --no-print-directory extract CHECK_LAYOUT=$(ECO_TIMED).def \
	    PARASITICS=$(ECO_TIMED_PARASITICS))
	mkdir -p $(ECO_TIMING_DIR)
	python3 flow/eco1_rerouted.py $(FINAL).def $(ECO_TIMED).def --touched $(ECO_EDIT).changes \
	    -o $(ECO_TIMING_DIR)/rerouted.txt
	status=0; \
	for run in $(ECO_TIMING_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; export ECO_CORNER=$$corner; \
	    CHECK_DESIGN=$(ECO_TIMED).def CHECK_SDC=$(CONSTRAINTS)_$$mode.sdc CHECK_PARASITICS=$(ECO_TIMED_PARASITICS) \
	    ECO_NETS=$(ECO_TIMING_DIR)/rerouted.txt ECO_ENDPOINTS=$(ECO_TIMING_DIR)/endpoints.txt \
	    ECO_TIMING_REPORT=$(ECO_TIMING_DIR)/eco_$$run.txt \
	        $(call place_and_route,scripts/eco_timing.tcl,$(ECO_TIMING_DIR)/eco_$$run.log) || status=1; \
	    CHECK_DESIGN=$(FINAL).def CHECK_SDC=$(CONSTRAINTS)_$$mode.sdc CHECK_PARASITICS=$(PARASITICS) \
	    ECO_ENDPOINTS=$(ECO_TIMING_DIR)/endpoints.txt ECO_TIMING_REPORT=$(ECO_TIMING_DIR)/start_$$run.txt \
	        $(call place_and_route,scripts/eco_timing.tcl,$(ECO_TIMING_DIR)/start_$$run.log) || status=1; \
	done; \
	grep -h '^eco_timing:' $(ECO_TIMING_DIR)/*.log; \
	exit $$status

# FINAL DATABASE AND GDS
# The timing of the touched paths gates the final database. It found nothing
# to repair on this edit, so the edited database is the final one.
ECO_FINAL := $(ECO_FLOW_DIR)/final

.PHONY: eco-gds eco-scan-report
eco-gds: $(ECO_FINAL).gds

$(ECO_FINAL).odb: $(ECO_EDIT).odb
	$(MAKE) --no-print-directory eco-timing
	cp $(ECO_EDIT).odb $(ECO_FINAL).odb
	cp $(ECO_EDIT).def $(ECO_FINAL).def
	cp $(ECO_EDIT).v $(ECO_FINAL).v

$(ECO_FINAL).def $(ECO_FINAL).v: $(ECO_FINAL).odb

$(ECO_FINAL).gds: $(ECO_FINAL).def flow/gds.py
	klayout -zz -r flow/gds.py -rd kit_file=$(SETUP_DIR)/kit.tcl -rd def_file=$(ECO_FINAL).def -rd gds_file=$@ \
	    2>&1 | tee $(ECO_FINAL).gds.log

# The ECO's own chain report, traced in its netlist, for the scan shift.
ECO_SCAN_REPORT := $(ECO_FLOW_DIR)/final.scan.rpt
eco-scan-report: $(ECO_SCAN_REPORT)

$(ECO_SCAN_REPORT): $(ECO_FINAL).v flow/eco1_scan_chains.py
	python3 flow/eco1_scan_chains.py $(ECO_FINAL).v --start $(PLACED).scan.rpt -o $@

# HAND-OFF VIEWS
ECO_VIEWS_DIR := $(ECO_DIR)/views

.PHONY: eco-views
eco-views: $(ECO_VIEWS_DIR)/views.done

$(ECO_VIEWS_DIR)/views.done: $(ECO_FINAL).gds flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(ECO_VIEWS_DIR)
	grep -v set_driving_cell $(SDC) > $(ECO_VIEWS_DIR)/$(TOP).views.sdc
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS_DIR) SDC=$(ECO_VIEWS_DIR)/$(TOP).views.sdc FLOW_DIR=$(ECO_FLOW_DIR) \
	        $(call place_and_route,flow/views.tcl,$(ECO_VIEWS_DIR)/$$corner.log) || exit 1; \
	done
	sed -i -E '1s/generated-by: [^*]*/generated by make eco-views from the ECO layout /' \
	    $(ECO_VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(TOP)_$(corner).lib)
	cp $(ECO_FINAL).gds $(ECO_VIEWS_DIR)/$(TOP).gds
	cp $(ECO_FINAL).v $(ECO_VIEWS_DIR)/$(TOP).v
	touch $@

# OWN CHECKS ON THE ECO LAYOUT
# The layout checks of the frozen design, pointed at the ECO's layout,
# extraction, views and check folder. The stage losses do not apply, since
# the ECO has no synthesis, placement, clock tree or global route of its own;
# the touched-path timing above compares the ECO with its start instead.
ECO_CHECK_VARS := CHECK_LAYOUT=$(ECO_FINAL).def PARASITICS=$(ECO_CHECKS_DIR)/parasitics CHECKS_DIR=$(ECO_CHECKS_DIR) \
                  VIEWS_DIR=$(ECO_VIEWS_DIR)
ECO_OWN_CHECKS := eco-timing eco-check-clocks eco-view-budgets eco-check-correlation eco-fit-layer-rc \
                  eco-check-utilization eco-check-kit-liberty eco-cross-clock eco-scan-sim eco-equivalence

.PHONY: $(ECO_OWN_CHECKS) eco-own-checks

eco-check-clocks eco-view-budgets eco-check-correlation eco-fit-layer-rc eco-check-utilization eco-check-kit-liberty: \
        eco-%: $(ECO_FINAL).def
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS) -o $(ECO_VIEWS_DIR)/views.done

# Cross-clock slack reads the extraction but never makes it.
eco-cross-clock: $(ECO_FINAL).def
	$(MAKE) --no-print-directory extract $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory cross-clock $(ECO_CHECK_VARS)

eco-scan-sim: $(ECO_FINAL).v $(ECO_SCAN_REPORT)
	tests/scan/run.sh $(ECO_FINAL).v $(ECO_SCAN_REPORT) $(ECO_DIR)/scan_sim

# The final ECO netlist against the patched RTL, with the resynthesized
# netlist's stages as hints.
eco-equivalence: $(ECO_FINAL).v $(ECO_NETLIST)
	$(MAKE) --no-print-directory equivalence RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    EQUIV_NETLIST=$(ECO_FINAL).v EQUIV_DIR=$(ECO_DIR)/equiv -o $(ECO_NETLIST)

eco-own-checks:
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status
