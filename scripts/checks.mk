# LAYOUT CHECKS
# CHECK_LAYOUT is the routed layout by default. A DEF serves every check, the
# flow's database all but extraction and the wire fit.
CHECKS_DIR := $(BUILD)/checks
CHECK_LAYOUT ?= $(FINAL).def
GLOBAL_ROUTE ?= $(GROUTE).odb
PARASITICS ?= $(CHECKS_DIR)/parasitics
CLOCK_PARASITICS ?= $(PARASITICS)
CHECK_MODES := func shift
CORNER_SPEFS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PARASITICS)/$(corner).spef)

.PHONY: extract check-clocks check-correlation stage-losses fit-layer-rc check-utilization

# EXTRACTION
# OpenRCX with the kit's rules, as sign-off runs it. The router's own
# extraction read up to 0.28 ns away from it at single endpoints, so this
# step runs in OpenROAD, which reads the DEF and not the router's database.
extract: $(CORNER_SPEFS)

$(CORNER_SPEFS) &: $(CHECK_LAYOUT) scripts/extract.tcl $(SETUP_DIR)/kit.tcl
	mkdir -p $(PARASITICS)
	CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_PARASITICS=$(PARASITICS) \
	    openroad -threads $(THREADS) -no_splash -exit scripts/extract.tcl > $(PARASITICS)/extract.log 2>&1 \
	    || { tail -n 20 $(PARASITICS)/extract.log; rm -f $(CORNER_SPEFS); exit 1; }
	grep '^extract:' $(PARASITICS)/extract.log

# CLOCK TREE
# Both modes at every corner. Before routing, give CLOCK_PARASITICS=placement.
# A block whose settings lead the SRAM clock pins also has each pin held
# ahead of every register on the SRAM's pins.
SRAM_ORDER := $(if $(shell grep -s '^set sram_clock_lead ' $(BLOCK_SETTINGS) flow/blocks/$(BLOCK).tcl),1,0)

check-clocks: $(if $(filter placement global_routing,$(CLOCK_PARASITICS)),,$(CORNER_SPEFS))
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for mode in $(CHECK_MODES); do \
	    CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_SDC=$(CONSTRAINTS)_$$mode.sdc CHECK_PARASITICS=$(CLOCK_PARASITICS) \
	    CHECK_SRAM_ORDER=$(SRAM_ORDER) \
	        $(call place_and_route,scripts/check_clocks.tcl,$(CHECKS_DIR)/clocks_$$mode.log) || status=1; \
	done; \
	exit $$status

# CORRELATION
# Setup slack of the global-route database under the flow's estimate against
# that of the routed layout under extraction, at the slow corner.
$(CHECKS_DIR)/estimate.txt: $(GLOBAL_ROUTE) scripts/check_correlation.tcl scripts/open_layout.tcl $(SDC) $(HOOK_FILES) \
                            $(SETUP_DIR)/layer_rc.tcl
	mkdir -p $(CHECKS_DIR)
	CHECK_DESIGN=$(GLOBAL_ROUTE) CHECK_SDC=$(SDC) CHECK_PARASITICS=global_routing CHECK_ENDPOINTS=$@ \
	    $(call place_and_route,scripts/check_correlation.tcl,$(CHECKS_DIR)/estimate.log)

check-correlation: $(CHECKS_DIR)/estimate.txt $(CORNER_SPEFS)
	CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_SDC=$(SDC) CHECK_PARASITICS=$(PARASITICS) \
	    CHECK_ENDPOINTS=$(CHECKS_DIR)/extracted.txt CHECK_AGAINST=$(CHECKS_DIR)/estimate.txt \
	    $(call place_and_route,scripts/check_correlation.tcl,$(CHECKS_DIR)/correlation.log)

# STAGE LOSSES
# Each stage writes its endpoint slack at its end and, for the stage before
# it, at its first timing ahead of its own timing repair. Global route is
# followed by the extracted layout. The check fails where a margin of the
# block's table is under the loss that it stands for. Recovery checks
# at the flops' reset pins are left out: placement builds the reset tree, and
# synthesis reads those pins with the whole period to spare, so no margin of
# an earlier stage acts on them. Sign-off times them.
$(CHECKS_DIR)/extracted_endpoints.txt: $(CORNER_SPEFS) scripts/check_correlation.tcl scripts/open_layout.tcl $(SDC)
	CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_SDC=$(SDC) CHECK_PARASITICS=$(PARASITICS) CHECK_ENDPOINTS=$@ \
	    $(call place_and_route,scripts/check_correlation.tcl,$(CHECKS_DIR)/extracted_endpoints.log)

stage-losses: $(CHECKS_DIR)/extracted_endpoints.txt
	python3 scripts/stage_losses.py --margins $(MARGINS) --skip-pin RESET_B \
	    synth=$(SYNTH_DIR)/endpoint_slack.txt:$(PLACED).start.slack \
	    place=$(PLACED).end.slack:$(CTS).start.slack \
	    cts=$(CTS).end.slack:$(GROUTE).start.slack \
	    grt=$(GROUTE).end.slack:$(CHECKS_DIR)/extracted_endpoints.txt

# WIRE RC
# The typical file holds the rules' nominal capacitance. The proposed table is
# written beside it and never over the block's table.
fit-layer-rc: $(CORNER_SPEFS)
	python3 scripts/fit_layer_rc.py $(CHECK_LAYOUT) $(PARASITICS)/typ_1p20V_25C.spef --kit $(SETUP_DIR)/kit.tcl \
	    --table $(LAYER_RC) --out $(CHECKS_DIR)/layer_rc_fit.csv

# UTILIZATION
check-utilization:
	python3 scripts/check_floorplan.py $(CHECK_LAYOUT) --routed --settings $(BLOCK_SETTINGS) --kit $(SETUP_DIR)/kit.tcl

# KIT LIBERTY
# Both modes at the slow and fast corners, one corner a session, with the
# installed kit's own standard-cell Liberty. It fails where the set-up names
# another revision, such as the open flow's older copy, which sign-off reads
# unless its corners say otherwise. CHECK_LIBERTY_DIR times another folder
# under the same file names.
# The sessions run in OpenROAD, side by side, because the router's timer
# gives the SRAM outputs a slower slew than sign-off does (6 ps on the worst
# setup path at the slow corner).
CHECK_LIBERTY_DIR ?=
KIT_LIBERTY_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))

.PHONY: check-kit-liberty
check-kit-liberty: $(CORNER_SPEFS) $(SETUP_DIR)/kit.tcl
	mkdir -p $(CHECKS_DIR)/kit_liberty
	for run in $(KIT_LIBERTY_RUNS); do \
	    CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_SDC=$(CONSTRAINTS)_$${run%_*}.sdc CHECK_PARASITICS=$(PARASITICS) \
	    CHECK_CORNER=$${run#*_} CHECK_LIBERTY_DIR=$(CHECK_LIBERTY_DIR) \
	        openroad -threads $(THREADS) -no_splash -exit scripts/check_kit_liberty.tcl \
	        > $(CHECKS_DIR)/kit_liberty/$$run.log 2>&1 & \
	done; \
	status=0; \
	for run in $(KIT_LIBERTY_RUNS); do \
	    wait -n || status=1; \
	done; \
	for run in $(KIT_LIBERTY_RUNS); do \
	    grep -h -E '^check_kit_liberty:|Error' $(CHECKS_DIR)/kit_liberty/$$run.log || status=1; \
	done; \
	exit $$status

# VIEW BUDGETS
# Each corner's timing view against the port budgets, with the mean insertion
# at the registers that make check-clocks measured at that corner.
.PHONY: view-budgets
view-budgets: $(VIEWS_DIR)/views.done
	status=0; \
	for corner in slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast; do \
	    name=$${corner%:*}; \
	    core=$$(sed -n "s/^ok   core_clk+axil_aclk func $$name: .* mean \([0-9.]*\),.*/\1/p" $(CHECKS_DIR)/clocks_func.log); \
	    front=$$(sed -n "s/^ok   fe_aclk func $$name: .* mean \([0-9.]*\),.*/\1/p" $(CHECKS_DIR)/clocks_func.log); \
	    if [ -z "$$core" ] || [ -z "$$front" ]; then \
	        echo "view-budgets: FAIL, no $$name insertion in $(CHECKS_DIR)/clocks_func.log"; status=1; continue; \
	    fi; \
	    python3 scripts/view_budgets.py $(VIEWS_DIR)/$(TOP)_$${corner#*:}.lib \
	        --insertion core_clk=$$core axil_aclk=$$core fe_aclk=$$front || status=1; \
	done; \
	exit $$status

# RTL SIMULATION CHECKS
# The four-state check and the reset order bench on the block's own
# description, so that make l4-xcheck runs them on the derivative's sources.
.PHONY: xcheck reset-order
xcheck:
	tools/xcheck.sh --design $(BLOCK_DESIGN) --top $(TOP) --out $(BUILD)/xcheck

reset-order:
	tools/reset_order.sh --design $(BLOCK_DESIGN) --top $(TOP) --out $(BUILD)/reset_order

# RESET ASSERTION
# The front-end and AXI4-Lite port resets clear their port copies at once.
# None of these may reach a flop that the same clear leaves alone, but for the
# first stage of a synchronizer into the core.
RESET_NETLIST ?= $(FINAL).v
.PHONY: reset-crossings
reset-crossings:
	python3 scripts/check_reset_crossings.py $(RESET_NETLIST) --reset u_axil_port_reset --reset u_fe_port_reset \
	    --allow 'u_regs.port_open:u_regs.u_port_sync.first_stage' 'the port state into the core through a synchronizer' \
	    --allow 'u_ingress.flush_flag:u_ingress.u_request_sync.first_stage' 'the flush request into the core through a synchronizer' \
	    | grep -v '^    SCAN '
