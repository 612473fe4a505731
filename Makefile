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

# SIGN-OFF
# The whole sign-off, then the project's own checks on the same layout. A
# check that misses goes on to the next, and the target fails at the end if
# any missed.
OWN_CHECKS := check-clocks view-budgets check-correlation stage-losses fit-layer-rc check-utilization check-kit-liberty scan-sim \
              equivalence

.PHONY: signoff
signoff: gds views
	signoff run signoff/$(TOP).toml --record; status=$$?; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL).v EQUIV_NETLIST=$(FINAL).v \
	        || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status
