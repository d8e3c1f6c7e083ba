# ==============================================================================
# Makefile - snoop_agent build, test and layout
# ==============================================================================

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
INFLIGHT_DEPTH ?= 32
export INFLIGHT_DEPTH

.PHONY: all ci signoff clean

all: views

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/synth.mk
include flow/layout.mk
include flow/measure.mk
include tb/netlist.mk

# Integration checks, as continuous integration runs them
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci_steps.sh

# Layout to GDS, the whole sign-off run and the project's own checks. The
# run is compared with runs/signoff.csv; RECORD=1 writes the file instead.
RECORD ?= 0

signoff:
	BUILD=$(BUILD) THREADS=$(THREADS) RECORD=$(RECORD) scripts/signoff_steps.sh

clean:
	rm -rf $(BUILD)/*
