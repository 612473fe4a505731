SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 4
NUM_LANES ?=

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include scripts/checks.mk
include scripts/extra_drc.mk
include flow/eco.mk
include scripts/cross_clock.mk
include flow/l4.mk
include tests/l4_bench.mk

# SIGN-OFF
# Each configuration in turn: the frozen three-lane design (release 1.0.1),
# the three-lane block with its functional changes (release 1.2) and the
# four-lane derivative. A block's own checks go ahead of its sign-off, because
# sign-off's planted faults reuse what they build (extraction, the
# global-route estimate, the clock report). A check that misses goes on to the
# next, and the target fails at the end if any missed. Sign-off runs with no
# make variables in its environment, those that name a block's build among
# them, so that its planted faults' commands see the defaults, as from a
# shell.
BLOCK_VARIABLES := BLOCK BLOCK_DESIGN BUILD SIGNOFF_CONFIG THREADS NUM_LANES ECO_RUNS L4_RUNS
OWN_CHECKS := check-clocks view-budgets check-correlation stage-losses fit-layer-rc check-utilization check-kit-liberty scan-sim \
              equivalence cross-clock $(BLOCK_CHECKS)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

.PHONY: signoff signoff-block
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-block || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory l4-signoff-block || status=1; \
	exit $$status

signoff-block: gds views
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL).v EQUIV_NETLIST=$(FINAL).v \
	        || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(BLOCK_VARIABLES)) \
	    signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	exit $$status
