# ==============================================================================
# synth.mk - synthesis and equivalence stages
# ==============================================================================

PYTHON    ?= python3
SYNTH_DIR := $(BUILD)/synth
STAMP_DIR := $(BUILD)/stamps
STAMP      = $(PYTHON) scripts/stamp.py

RTL_FILES ?= rtl/snoop_agent_pkg.sv $(filter-out rtl/snoop_agent_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC  := $(sort $(wildcard constraints/func/*.sdc))

# Everything whose content changes a netlist
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) tools/tools.mk

EQUIV_CLOCKS := clk_nest clk_reg clk_scan

.PHONY: synth synth-depths synth-units unit-cells equiv FORCE

FORCE:

# Stamps are never intermediate files
.PRECIOUS: $(STAMP_DIR)/%

# ------------------------------------------------------------------------------
# Synthesis at the design's depth
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/snoop_agent.v $(SYNTH_DIR)/reports/timing_ss.rpt
	@cat $(SYNTH_DIR)/reports/summary.rpt
	@head -3 $(SYNTH_DIR)/reports/timing_ss.rpt

$(STAMP_DIR)/synth: FORCE
	@$(STAMP) $@ --value depth=$(INFLIGHT_DEPTH) --value tool="$(SYNTH_VERSION)" $(SYNTH_INPUTS)

$(SYNTH_DIR)/snoop_agent.v: $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.list
	$(SYNTH_RUN) rtl $(SYNTH_DIR)/rtl.list depth $(INFLIGHT_DEPTH) out $(SYNTH_DIR) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# Slow corner timing of the netlist by the router's timer, as a second opinion
$(STAMP_DIR)/synth-timing: FORCE $(SYNTH_DIR)/snoop_agent.v
	@$(STAMP) $@ --value tool="$(PNR_VERSION)" $(SYNTH_DIR)/snoop_agent.v flow/synth_timing.tcl $(FUNC_SDC)

$(SYNTH_DIR)/reports/timing_ss.rpt: $(STAMP_DIR)/synth-timing
	SYNTH_DIR=$(SYNTH_DIR) $(PNR_RUN) flow/synth_timing.tcl > $(SYNTH_DIR)/timing_ss.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/timing_ss.log; exit 1; }

# ------------------------------------------------------------------------------
# Depth sweep
# ------------------------------------------------------------------------------

SWEEP_DEPTHS := 16 32 48

synth-depths: $(foreach depth,$(SWEEP_DEPTHS),$(SYNTH_DIR)/depth$(depth)/snoop_agent.v)
	@for depth in $(SWEEP_DEPTHS); do cat $(SYNTH_DIR)/depth$$depth/reports/summary.rpt; echo; done

$(STAMP_DIR)/synth-depth%: FORCE
	@$(STAMP) $@ --value depth=$* --value tool="$(SYNTH_VERSION)" $(SYNTH_INPUTS)

$(SYNTH_DIR)/depth%/snoop_agent.v: $(STAMP_DIR)/synth-depth%
	@mkdir -p $(SYNTH_DIR)/depth$*
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/depth$*/rtl.list
	$(SYNTH_RUN) rtl $(SYNTH_DIR)/depth$*/rtl.list depth $* out $(SYNTH_DIR)/depth$* \
	    > $(SYNTH_DIR)/depth$*/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/depth$*/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Size by unit
# ------------------------------------------------------------------------------

synth-units: $(SYNTH_DIR)/units/snoop_agent.v
	@cat $(SYNTH_DIR)/units/reports/summary.rpt

$(STAMP_DIR)/synth-units: FORCE
	@$(STAMP) $@ --value depth=$(INFLIGHT_DEPTH) --value tool="$(SYNTH_VERSION)" $(SYNTH_INPUTS)

$(SYNTH_DIR)/units/snoop_agent.v: $(STAMP_DIR)/synth-units
	@mkdir -p $(SYNTH_DIR)/units
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/units/rtl.list
	$(SYNTH_RUN) rtl $(SYNTH_DIR)/units/rtl.list depth $(INFLIGHT_DEPTH) out $(SYNTH_DIR)/units units 1 \
	    > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }

# Cells by top-level unit, the size table of the specification, from the
# netlist that keeps the units as modules. A flat netlist can be given too.
# The counts must match the synthesis summary beside the netlist, and the run
# named under the table is given by UNIT_CELLS_RUN.
UNIT_CELLS_NETLIST ?= $(SYNTH_DIR)/units/snoop_agent.v
UNIT_CELLS_SUMMARY ?= $(dir $(UNIT_CELLS_NETLIST))reports/summary.rpt
UNIT_CELLS_RUN     ?=

unit-cells: $(UNIT_CELLS_NETLIST)
	@mkdir -p $(SYNTH_DIR)/reports
	$(PYTHON) scripts/unit_cells.py --netlist $(UNIT_CELLS_NETLIST) --lef $(SC_LEF) $(MACRO_LEFS) \
	    --rtl $(RTL_FILES) --summary $(UNIT_CELLS_SUMMARY) --run "$(UNIT_CELLS_RUN)" \
	    > $(SYNTH_DIR)/reports/unit_cells.rst
	@cat $(SYNTH_DIR)/reports/unit_cells.rst

# ------------------------------------------------------------------------------
# Equivalence of the netlist with the RTL
# ------------------------------------------------------------------------------

# Scan is held off, since the RTL has no chains.
equiv: $(SYNTH_DIR)/equivalence/pass

$(STAMP_DIR)/equivalence: FORCE
	@$(STAMP) $@ --value clocks="$(EQUIV_CLOCKS)" --value tool="$(EQUIV_VERSION)" $(SYNTH_INPUTS) $(EQUIV_JOB)

$(SYNTH_DIR)/equivalence/pass: $(STAMP_DIR)/equivalence $(SYNTH_DIR)/snoop_agent.v
	$(PYTHON) $(EQUIV_JOB) --synth-dir $(SYNTH_DIR) --out $(SYNTH_DIR)/equivalence \
	    $(addprefix --clock ,$(EQUIV_CLOCKS)) --hold scan_en=0 --threads $(THREADS) --checker $(EQUIV)
	@touch $@
