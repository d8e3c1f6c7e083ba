# ==============================================================================
# Makefile - snoop_agent build, test and layout
# ==============================================================================

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
INFLIGHT_DEPTH ?= 32

.PHONY: all model sim synth place ci signoff clean

all: place

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/synth.mk
include flow/layout.mk

clean:
	rm -rf $(BUILD)/*
