# ==============================================================================
# tools.mk - team tool commands and their fixed options
# ==============================================================================

THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT) threads $(THREADS)
SYNTH_VERSION  = $(shell $(SYNTH) --version)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The router takes OpenROAD's command line and Tcl.
PNR           := laypnr
PNR_FLAGS     := -no_init -no_splash -exit -threads $(THREADS)
PNR_RUN        = $(PNR) $(PNR_FLAGS)
PNR_VERSION    = $(shell $(PNR) --version)
# The router's own commands, behind the procedures that layout scripts call
PNR_HOOKS     := tools/pnr_hooks.tcl
export PNR_HOOKS

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM           := poppy
SIM_THREADS   ?= 4
SIM_RUN        = $(SIM) sim --threads $(SIM_THREADS)
SIM_VERILATE   = $(SIM) verilate

# Netlists run from X with the cells' specify blocks off, in ns like the benches
SIM_NETLIST_FLAGS := -nospecify --timescale 1ns/1ps

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV         := eqcheck
EQUIV_JOB     := tools/eqcheck_job.py
EQUIV_PAIRED  := tools/eqcheck_paired.py
EQUIV_RUN      = $(EQUIV) --config
EQUIV_VERSION  = $(shell $(EQUIV) --version)
