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
check-clocks: $(if $(filter placement global_routing,$(CLOCK_PARASITICS)),,$(CORNER_SPEFS))
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for mode in $(CHECK_MODES); do \
	    CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_SDC=constraints/$(TOP)_$$mode.sdc CHECK_PARASITICS=$(CLOCK_PARASITICS) \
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
# Endpoint slack after the clock tree, under the placement estimate, then at
# global route and under extraction. The margins in flow/setup/margins.csv
# follow from the losses printed.
CLOCK_TREE ?= $(CTS).odb

$(CHECKS_DIR)/clock_tree.txt: $(CLOCK_TREE) scripts/check_correlation.tcl scripts/open_layout.tcl $(SDC) $(HOOK_FILES) \
                              $(SETUP_DIR)/layer_rc.tcl
	mkdir -p $(CHECKS_DIR)
	CHECK_DESIGN=$(CLOCK_TREE) CHECK_SDC=$(SDC) CHECK_PARASITICS=placement CHECK_ENDPOINTS=$@ \
	    $(call place_and_route,scripts/check_correlation.tcl,$(CHECKS_DIR)/clock_tree.log)

$(CHECKS_DIR)/extracted_endpoints.txt: $(CORNER_SPEFS) scripts/check_correlation.tcl scripts/open_layout.tcl $(SDC)
	CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_SDC=$(SDC) CHECK_PARASITICS=$(PARASITICS) CHECK_ENDPOINTS=$@ \
	    $(call place_and_route,scripts/check_correlation.tcl,$(CHECKS_DIR)/extracted_endpoints.log)

stage-losses: $(CHECKS_DIR)/clock_tree.txt $(CHECKS_DIR)/estimate.txt $(CHECKS_DIR)/extracted_endpoints.txt
	python3 scripts/stage_losses.py clock_tree=$(CHECKS_DIR)/clock_tree.txt global_route=$(CHECKS_DIR)/estimate.txt \
	    extracted=$(CHECKS_DIR)/extracted_endpoints.txt

# WIRE RC
# The typical file holds the rules' nominal capacitance. The proposed table is
# written beside it and never over flow/setup/layer_rc.csv.
fit-layer-rc: $(CORNER_SPEFS)
	python3 scripts/fit_layer_rc.py $(CHECK_LAYOUT) $(PARASITICS)/typ_1p20V_25C.spef --kit $(SETUP_DIR)/kit.tcl \
	    --table flow/setup/layer_rc.csv --out $(CHECKS_DIR)/layer_rc_fit.csv

# UTILIZATION
check-utilization:
	python3 scripts/check_floorplan.py $(CHECK_LAYOUT) --routed --settings flow/settings.tcl --kit $(SETUP_DIR)/kit.tcl
