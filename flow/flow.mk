# BLOCKS
# One flow builds every block. A block supplies its settings file under
# flow/blocks/, its description (the RTL files to synthesize) and a build
# folder of its own; the constraints are common to all blocks.
BLOCK ?= fallow_fac
TOP := $(BLOCK)
BLOCK_DESIGN ?= design.json
# The three-lane block's ECO build (BLOCK_DESIGN=eco/design.json) may take
# settings and margins of its own, so that the frozen design's build keeps
# the common ones: its settings file sources the block's and sets what differs.
BLOCK_VARIANT := $(if $(filter eco/design.json,$(BLOCK_DESIGN)),_eco1)
BLOCK_SETTINGS := $(or $(wildcard flow/blocks/$(BLOCK)$(BLOCK_VARIANT).tcl),flow/blocks/$(BLOCK).tcl)
CONSTRAINTS := constraints/fallow_fac
SETUP_DIR := $(BUILD)/setup
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
SIGNOFF_DIR := $(BUILD)/signoff
SDC := $(CONSTRAINTS)_func.sdc
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BLOCK_DESIGN)"))["files"]))' 2>/dev/null \
                || echo rtl/*.v)

# Units kept whole in synthesis, so that their cells can be counted. The
# ingress stays flat, since the constraints name its cells by their flat path.
UNITS := fac_derotator fac_neighbor fac_delay fac_lane fac_canceller fac_fft fac_equalizer fac_egress \
         fac_axil_regs

export SETUP_DIR SYNTH_DIR FLOW_DIR SDC TOP NUM_LANES RTL_FILES UNITS THREADS BLOCK_SETTINGS

# A stage runs again only when the content of its inputs changes. Each .sum
# file holds their hashes and is rewritten only when these differ. The new
# hashes go to a file of the make's own, since makes that run side by side
# check the same shared stages.
define inputs_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; echo "$@: inputs changed"; fi
endef

.PHONY: setup synth floorplan place picture routed-picture early scan-sim FORCE

# SETUP
# A block may bring its own stage margins and layer table, and the three-lane
# block's ECO build its own margins (BLOCK_VARIANT above).
MARGINS := $(or $(wildcard flow/blocks/$(BLOCK)$(BLOCK_VARIANT).margins.csv),$(wildcard flow/blocks/$(BLOCK).margins.csv),\
                flow/setup/margins.csv)
LAYER_RC := $(or $(wildcard flow/blocks/$(BLOCK).layer_rc.csv),flow/setup/layer_rc.csv)
SETUP_INPUTS := flow/setup/kit.py $(LAYER_RC) $(MARGINS) \
                $(shell python3 flow/setup/kit.py --inputs)
SETUP_FILES := $(SETUP_DIR)/kit.tcl $(SETUP_DIR)/margins.tcl $(SETUP_DIR)/layer_rc.tcl \
               $(SETUP_DIR)/tracks.tcl $(SETUP_DIR)/scan_flops.txt $(SETUP_DIR)/cell_area.csv

setup: $(SETUP_DIR)/kit.tcl

$(SETUP_DIR)/setup.sum: $(SETUP_INPUTS) FORCE
	$(call inputs_sum,$(SETUP_INPUTS))

$(SETUP_DIR)/kit.tcl: $(SETUP_DIR)/setup.sum
	python3 flow/setup/kit.py --out $(SETUP_DIR) --layer-rc $(LAYER_RC) --margins $(MARGINS)

$(filter-out $(SETUP_DIR)/kit.tcl,$(SETUP_FILES)): $(SETUP_DIR)/kit.tcl

# SYNTHESIS
NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(SDC) $(SIGNOFF_HELPER) $(SETUP_FILES) \
                flow/scan_swap.py flow/unit_counts.py

synth: $(NETLIST) $(SYNTH_DIR)/unit_counts.md

$(SYNTH_DIR)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call inputs_sum,$(SYNTH_INPUTS),$(TOP) $(NUM_LANES) $(UNITS))

$(NETLIST) $(SYNTH_DIR)/unit_counts.md &: $(SYNTH_DIR)/synth.sum
	rm -f $(SYNTH_DIR)/run_record.json
	$(call synthesize,tools/synth.tcl,$(SYNTH_DIR)/run_record.json,$(SYNTH_DIR)/synth.log)
	python3 flow/scan_swap.py $(SYNTH_DIR)/$(TOP).mapped.v $(SETUP_DIR)/scan_flops.txt -o $(NETLIST)
	python3 flow/unit_counts.py $(SYNTH_DIR)/$(TOP).hier.v $(SETUP_DIR)/cell_area.csv --top $(TOP) \
	    --macros $$(sed -n 's/^set macro_cells {\(.*\)}/\1/p' $(SETUP_DIR)/kit.tcl) -o $(SYNTH_DIR)/unit_counts.md

# FLOORPLAN, PINS AND POWER GRID
export NETLIST
STAGE_COMMON := $(sort $(BLOCK_SETTINGS) flow/blocks/$(BLOCK).tcl) $(SDC) $(SIGNOFF_HELPER) $(SETUP_FILES) $(HOOK_FILES)

floorplan: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/1_floorplan.sum: flow/floorplan.tcl $(NETLIST) $(STAGE_COMMON) FORCE
	$(call inputs_sum,flow/floorplan.tcl $(NETLIST) $(STAGE_COMMON))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sum
	$(call place_and_route,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_pins.sum: flow/pins.tcl flow/open_stage.tcl $(FLOW_DIR)/1_floorplan.odb $(STAGE_COMMON) FORCE
	$(call inputs_sum,flow/pins.tcl flow/open_stage.tcl $(FLOW_DIR)/1_floorplan.odb $(STAGE_COMMON))

$(FLOW_DIR)/2_pins.odb: $(FLOW_DIR)/2_pins.sum
	$(call place_and_route,flow/pins.tcl,$(FLOW_DIR)/2_pins.log)

$(FLOW_DIR)/3_pdn.sum: flow/pdn.tcl flow/open_stage.tcl $(FLOW_DIR)/2_pins.odb $(STAGE_COMMON) FORCE
	$(call inputs_sum,flow/pdn.tcl flow/open_stage.tcl $(FLOW_DIR)/2_pins.odb $(STAGE_COMMON))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.sum
	$(call place_and_route,flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)

# PLACEMENT
PLACED := $(FLOW_DIR)/4_place

place: $(PLACED).odb
	python3 scripts/check_floorplan.py $(PLACED).def --settings $(BLOCK_SETTINGS) --kit $(SETUP_DIR)/kit.tcl

$(PLACED).sum: flow/place.tcl flow/scan_stitch.tcl flow/open_stage.tcl $(FLOW_DIR)/3_pdn.odb $(STAGE_COMMON) FORCE
	$(call inputs_sum,flow/place.tcl flow/scan_stitch.tcl flow/open_stage.tcl $(FLOW_DIR)/3_pdn.odb $(STAGE_COMMON))

$(PLACED).odb: $(PLACED).sum
	$(call place_and_route,flow/place.tcl,$(PLACED).log)

# CLOCK TREE
.PHONY: cts
CTS := $(FLOW_DIR)/5_cts
LAYOUT_COMMON := flow/open_stage.tcl flow/reports.tcl $(STAGE_COMMON)

cts: $(CTS).odb

$(CTS).sum: flow/cts.tcl $(PLACED).odb $(LAYOUT_COMMON) FORCE
	$(call inputs_sum,flow/cts.tcl $(PLACED).odb $(LAYOUT_COMMON))

$(CTS).odb: $(CTS).sum
	$(call place_and_route,flow/cts.tcl,$(CTS).log)

# GLOBAL ROUTE
.PHONY: groute
GROUTE := $(FLOW_DIR)/6_groute

groute: $(GROUTE).odb

$(GROUTE).sum: flow/groute.tcl $(CTS).odb $(LAYOUT_COMMON) FORCE
	$(call inputs_sum,flow/groute.tcl $(CTS).odb $(LAYOUT_COMMON))

$(GROUTE).odb: $(GROUTE).sum
	$(call place_and_route,flow/groute.tcl,$(GROUTE).log)

# DETAILED ROUTE
.PHONY: route
ROUTED := $(FLOW_DIR)/7_route

route: $(ROUTED).odb

$(ROUTED).sum: flow/droute.tcl $(GROUTE).odb $(LAYOUT_COMMON) FORCE
	$(call inputs_sum,flow/droute.tcl $(GROUTE).odb $(GROUTE).guide $(LAYOUT_COMMON))

$(ROUTED).odb: $(ROUTED).sum
	$(call place_and_route,flow/droute.tcl,$(ROUTED).log)

# FINAL DATABASE AND GDS
.PHONY: gds
FINAL := $(FLOW_DIR)/final

gds: $(FINAL).gds

# The routed layout is first extracted and timed as sign-off does it
# (scripts/extract.tcl): at the slow corner for slew (flow/slew_list.tcl), at
# the fast corner in both modes for hold (flow/hold_list.tcl), and checked for
# antennas as sign-off checks it (flow/antenna_list.tcl). A net with a pin over
# its slew limit gets a buffer at its driver, a register data pin under zero
# hold slack a delay cell, and a pin that breaks an antenna rule a diode, in
# the final stage (flow/final_eco.tcl); with none, the stage only writes the
# final files.
SLEW_DIR := $(FLOW_DIR)/7_route_rc
HOLD_PINS := $(SLEW_DIR)/hold_func.txt $(SLEW_DIR)/hold_shift.txt
FINAL_INPUTS := flow/finish.tcl flow/gds.py flow/slew_list.tcl flow/hold_list.tcl flow/antenna_list.tcl flow/final_eco.tcl \
                flow/eco1_wired_sites.py scripts/extract.tcl scripts/open_layout.tcl $(ROUTED).odb $(ROUTED).def

$(FINAL).sum: $(FINAL_INPUTS) $(LAYOUT_COMMON) FORCE
	$(call inputs_sum,$(FINAL_INPUTS) $(LAYOUT_COMMON))

$(FINAL).gds: $(FINAL).sum
	rm -rf $(SLEW_DIR)
	mkdir -p $(SLEW_DIR)
	CHECK_DESIGN=$(ROUTED).def CHECK_PARASITICS=$(SLEW_DIR) \
	    openroad -threads $(THREADS) -no_splash -exit scripts/extract.tcl > $(SLEW_DIR)/extract.log 2>&1 \
	    || { tail -n 20 $(SLEW_DIR)/extract.log; exit 1; }
	CHECK_DESIGN=$(ROUTED).def CHECK_PARASITICS=$(SLEW_DIR) CHECK_SDC=$(SDC) SLEW_NETS=$(SLEW_DIR)/slew_nets.txt \
	    openroad -threads $(THREADS) -no_splash -exit flow/slew_list.tcl > $(SLEW_DIR)/slew_list.log 2>&1 \
	    || { tail -n 20 $(SLEW_DIR)/slew_list.log; exit 1; }
	grep '^slew_list:' $(SLEW_DIR)/slew_list.log
	for mode in func shift; do \
	    CHECK_DESIGN=$(ROUTED).def CHECK_PARASITICS=$(SLEW_DIR) CHECK_SDC=$(CONSTRAINTS)_$$mode.sdc \
	        HOLD_PINS=$(SLEW_DIR)/hold_$$mode.txt \
	        openroad -threads $(THREADS) -no_splash -exit flow/hold_list.tcl > $(SLEW_DIR)/hold_$$mode.log 2>&1 \
	        || { tail -n 20 $(SLEW_DIR)/hold_$$mode.log; exit 1; }; \
	    grep '^hold_list:' $(SLEW_DIR)/hold_$$mode.log; \
	done
	CHECK_DESIGN=$(ROUTED).def ANTENNA_REPORT=$(SLEW_DIR)/antenna.rpt ANTENNA_PINS=$(SLEW_DIR)/antenna_pins.txt \
	    openroad -threads $(THREADS) -no_splash -exit flow/antenna_list.tcl > $(SLEW_DIR)/antenna_list.log 2>&1 \
	    || { tail -n 20 $(SLEW_DIR)/antenna_list.log; exit 1; }
	grep '^antenna_list:' $(SLEW_DIR)/antenna_list.log
	python3 flow/eco1_wired_sites.py $(ROUTED).def -o $(SLEW_DIR)/wired_sites.txt
	SLEW_NETS=$(SLEW_DIR)/slew_nets.txt HOLD_PINS="$(HOLD_PINS)" ANTENNA_PINS=$(SLEW_DIR)/antenna_pins.txt \
	    SLEW_WIRED_SITES=$(SLEW_DIR)/wired_sites.txt \
	    $(call place_and_route,flow/finish.tcl,$(FINAL).log)
	klayout -zz -r flow/gds.py -rd kit_file=$(SETUP_DIR)/kit.tcl -rd def_file=$(FINAL).def -rd gds_file=$@ \
	    2>&1 | tee $(FINAL).gds.log

# HAND-OFF VIEWS
# A timing model a corner, each from a session of its own and from the
# constraints without their driving cells. The abstract and the timing models
# are committed under views/, and sign-off holds them equal to these.
.PHONY: views
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast

views: $(VIEWS_DIR)/views.done

$(VIEWS_DIR)/views.sum: flow/views.tcl $(FINAL).gds $(LAYOUT_COMMON) FORCE
	$(call inputs_sum,flow/views.tcl $(FINAL).gds $(FINAL).odb $(LAYOUT_COMMON))

$(VIEWS_DIR)/views.done: $(VIEWS_DIR)/views.sum
	grep -v set_driving_cell $(SDC) > $(VIEWS_DIR)/$(TOP).views.sdc
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) SDC=$(VIEWS_DIR)/$(TOP).views.sdc \
	        $(call place_and_route,flow/views.tcl,$(VIEWS_DIR)/$$corner.log) || exit 1; \
	done
	sed -i -E '1s/generated-by: [^*]*/generated by make views from the routed layout /' \
	    $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) $(VIEW_HEADERS)
	cp $(FINAL).gds $(VIEWS_DIR)/$(TOP).gds
	cp $(FINAL).v $(VIEWS_DIR)/$(TOP).v
	touch $@

# PICTURE
picture: $(PLACED).png
routed-picture: $(FINAL).png

$(PLACED).png $(FINAL).png: %.png: %.odb flow/picture.tcl
	PICTURE_DEF=$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
	    > $*.picture.log 2>&1

# EARLY SIGN-OFF
early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(SIGNOFF_DIR)/early

# SCAN SHIFT SIMULATION
# Name a later netlist of the layout flow, such as the routed one, to shift
# it instead.
SCAN_NETLIST ?= $(PLACED).v

scan-sim: $(PLACED).odb
	tests/scan/run.sh $(SCAN_NETLIST) $(PLACED).scan.rpt $(BUILD)/scan_sim

# CONGESTION PROBE
# A global route of the placed layout, congestion report only, to judge a
# floorplan before the clock tree.
.PHONY: congestion-probe
congestion-probe: $(PLACED).odb
	PROBE_STAGE=4_place PROBE_REPORT=$(PLACED).congestion.rpt \
	    $(call place_and_route,scripts/congestion_probe.tcl,$(PLACED).probe.log) > /dev/null
	python3 scripts/congestion_sum.py $(PLACED).congestion.rpt

# DENSITY MAP
# Cell density by region, pin band and unfenced area, and a tile map, of a
# stage's database (DENSITY_STAGE, the final one unless named).
.PHONY: density-map
DENSITY_STAGE ?= final
density-map: $(FLOW_DIR)/$(DENSITY_STAGE).odb
	DENSITY_STAGE=$(DENSITY_STAGE) DENSITY_REPORT=$(FLOW_DIR)/$(DENSITY_STAGE).density.rpt DENSITY_TILE=100 \
	    $(call place_and_route,scripts/density_map.tcl,$(FLOW_DIR)/$(DENSITY_STAGE).density.log) > /dev/null
	cat $(FLOW_DIR)/$(DENSITY_STAGE).density.rpt
