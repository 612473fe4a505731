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
