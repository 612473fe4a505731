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
include flow/eco1.mk
include scripts/cross_clock.mk

# SIGN-OFF
# The project's own checks on the layout, then the whole sign-off. The own
# checks go first because sign-off's planted faults reuse what they build
# (extraction, the global-route estimate, the clock report). A check that
# misses goes on to the next, and the target fails at the end if any missed.
OWN_CHECKS := check-clocks view-budgets check-correlation stage-losses fit-layer-rc check-utilization check-kit-liberty scan-sim \
              equivalence

.PHONY: signoff
signoff: gds views
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL).v EQUIV_NETLIST=$(FINAL).v \
	        || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	signoff run signoff/$(TOP).toml --record || status=1; \
	exit $$status
