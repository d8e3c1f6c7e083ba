# ==============================================================================
# Makefile - snoop_agent build, test and layout
# ==============================================================================

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
INFLIGHT_DEPTH ?= 32
export INFLIGHT_DEPTH

.PHONY: all ci signoff signoff-1.1 clean

all: views eco-views

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/synth.mk
include flow/layout.mk
include flow/eco.mk
include flow/measure.mk
include tb/netlist.mk

# Integration checks, as continuous integration runs them
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci_steps.sh

# Release 1.2: the release 1.1 layout, the functional ECO on it, the whole
# sign-off run on the result and the project's own checks. The run is
# compared with runs/signoff.csv; RECORD=1 writes the file instead.
# signoff-1.1 runs release 1.1's own configuration and checks on its layout.
RECORD ?= 0

signoff:
	BUILD=$(BUILD) THREADS=$(THREADS) RECORD=$(RECORD) scripts/signoff_steps_eco.sh

signoff-1.1:
	BUILD=$(BUILD) THREADS=$(THREADS) RECORD=$(RECORD) scripts/signoff_steps.sh

clean:
	rm -rf $(BUILD)/*
