# EQUIVALENCE
# Name a later netlist of the layout flow to prove it instead, such as
# EQUIV_NETLIST=build/flow/4_place.v.
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET_S ?= 1800

EQUIV_LIBERTY = $(shell sed -n 's/^set liberty(slow) {\(.*\)}/\1/p' $(SETUP_DIR)/kit.tcl)
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: equivalence

# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs in in/.
equivalence: $(NETLIST) $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	gatesyn ref --top $(TOP) $(if $(NUM_LANES),-G NUM_LANES=$(NUM_LANES)) --lib "$(EQUIV_LIBERTY)" \
	    --remove-port scan_out --threads $(THREADS) --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(EQUIV_NETLIST) scan_out --top $(TOP) -o $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(EQUIV_LIBERTY))|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -n 20 run.log; echo "equivalence: $(EQUIV_NETLIST) failed, see $(EQUIV_DIR)/run.log"; exit 1; }
	grep -m 1 'Verdict:' $(EQUIV_DIR)/run.log
