# ==============================================================================
# netlist.mk - scan shift and four-state runs on the layout netlist
# ==============================================================================

NETSIM_DIR          := $(BUILD)/netsim
NETSIM_RUN_DIR      ?= $(NETSIM_DIR)
NETLIST_SIM_NETLIST ?= $(LAYOUT_DIR)/final.v
NETLIST_SIM_CHAINS  ?= $(LAYOUT_DIR)/reports/scan_chains.rpt
NETSIM_KIT_MODELS   ?= $(PLATFORM_DIR)/verilog/stdcell
NETSIM_CELLS        := $(NETSIM_DIR)/cells/asap7_cells.v
NETSIM_MACROS       := $(sort $(wildcard tb/macros/*.v))
NETSIM_SHIFT_CYCLES ?= 2048

.PHONY: netlist-sim scan-shift-sim four-state-sim netlist-sim-selftest

netlist-sim:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-sim || status=1; \
	$(MAKE) --no-print-directory four-state-sim || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's models are read where they lie and written out again under the
# build folder for every threshold voltage that the netlist uses.
$(NETSIM_CELLS): tb/netlist/cell_models.py
	$(PYTHON) tb/netlist/cell_models.py --kit $(NETSIM_KIT_MODELS) --out $@

# Sources of one run: $(1) folder, $(2) netlist, $(3) bench
define netsim_files
	@mkdir -p $(1)
	@printf '%s\n' $(SIM_NETLIST_FLAGS) +incdir+$(abspath $(1)) $(abspath $(NETSIM_CELLS)) \
	  $(abspath $(NETSIM_MACROS)) $(abspath $(2)) $(abspath $(3)) > $(1)/files.f
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Random words are shifted through every chain on clk_scan. The checker finds
# each chain's length where the input pattern reappears at its output and
# holds it and the end flops to the flow's chain report.
scan-shift-sim: $(NETSIM_CELLS) $(NETLIST_SIM_NETLIST) $(NETLIST_SIM_CHAINS)
	$(call netsim_files,$(NETSIM_RUN_DIR)/scan_shift,$(NETLIST_SIM_NETLIST),tb/netlist/scan_shift_tb.sv)
	@$(PYTHON) tb/netlist/scan_check.py ends --chains $(NETLIST_SIM_CHAINS) --netlist $(NETLIST_SIM_NETLIST) \
	  --out $(NETSIM_RUN_DIR)/scan_shift/scan_ends.svh || { echo "SCAN SHIFT FAIL"; exit 1; }
	@rm -f $(NETSIM_RUN_DIR)/scan_shift/trace.txt $(NETSIM_RUN_DIR)/scan_shift.rpt
	@$(SIM_RUN) -f $(NETSIM_RUN_DIR)/scan_shift/files.f --top scan_shift_tb --seed 1 \
	  +cycles=$(NETSIM_SHIFT_CYCLES) +trace=$(NETSIM_RUN_DIR)/scan_shift/trace.txt \
	  > $(NETSIM_RUN_DIR)/scan_shift/sim.log 2>&1 \
	  || { tail -20 $(NETSIM_RUN_DIR)/scan_shift/sim.log; echo "SCAN SHIFT FAIL"; exit 1; }
	@$(PYTHON) tb/netlist/scan_check.py check --chains $(NETLIST_SIM_CHAINS) --netlist $(NETLIST_SIM_NETLIST) \
	  --trace $(NETSIM_RUN_DIR)/scan_shift/trace.txt --cycles $(NETSIM_SHIFT_CYCLES) \
	  --report $(NETSIM_RUN_DIR)/scan_shift.rpt

# ------------------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------------------

four-state-sim: $(NETSIM_CELLS) $(NETLIST_SIM_NETLIST)
	$(call netsim_files,$(NETSIM_RUN_DIR)/four_state,$(NETLIST_SIM_NETLIST),tb/netlist/four_state_tb.sv)
	@rm -f $(NETSIM_RUN_DIR)/four_state.rpt
	@$(SIM_RUN) -f $(NETSIM_RUN_DIR)/four_state/files.f --top four_state_tb --seed 1 \
	  +report=$(abspath $(NETSIM_RUN_DIR))/four_state.rpt > $(NETSIM_RUN_DIR)/four_state/sim.log 2>&1; \
	status=$$?; \
	grep -s -E '^[a-z0-9_]+ +clk_[a-z]+ .* FAIL$$' $(NETSIM_RUN_DIR)/four_state.rpt | sed 's/^/  /'; \
	echo "netlist $(NETLIST_SIM_NETLIST), report $(NETSIM_RUN_DIR)/four_state.rpt"; \
	last="$$(tail -1 $(NETSIM_RUN_DIR)/four_state.rpt 2>/dev/null)"; \
	if [ $$status -eq 0 ] && [ "$$last" = "FOUR-STATE PASS" ]; then \
	  tail -2 $(NETSIM_RUN_DIR)/four_state.rpt; \
	else \
	  tail -2 $(NETSIM_RUN_DIR)/four_state.rpt 2>/dev/null || tail -5 $(NETSIM_RUN_DIR)/four_state/sim.log; \
	  [ "$$last" = "FOUR-STATE FAIL" ] || echo "FOUR-STATE FAIL"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------------------
# Both checks on spoiled netlists
# ------------------------------------------------------------------------------

# Each run must fail in its check: two chains' wires swapped, one chain cut,
# one chain misreported by a flop, and an output left undriven, which then
# reads Z from the first cycle to the last.
NETSIM_SELFTEST := $(NETSIM_DIR)/selftest
NETSIM_SPOIL    := $(PYTHON) tb/netlist/spoil_netlist.py --netlist $(NETLIST_SIM_NETLIST) \
                   --chains $(NETLIST_SIM_CHAINS)
NETSIM_SPOILED  := swap_chain_wires:scan-shift-sim:--swap-chain-wires,1000,9000 \
                   cut_chain:scan-shift-sim:--cut-chain,5000 \
                   misreport_length:scan-shift-sim:--misreport-length,4 \
                   float_output:four-state-sim:--float-output,l2_intervene_valid

netlist-sim-selftest: $(NETSIM_CELLS) $(NETLIST_SIM_NETLIST) $(NETLIST_SIM_CHAINS)
	@mkdir -p $(NETSIM_SELFTEST)
	@set -o pipefail; failed=0; : > $(NETSIM_SELFTEST)/selftest.rpt; \
	for case in $(NETSIM_SPOILED); do \
	  name=$${case%%:*}; rest=$${case#*:}; target=$${rest%%:*}; fault="$$(echo $${rest#*:} | tr ',' ' ')"; \
	  report=$(NETSIM_SELFTEST)/$$name/$$(echo $${target%-sim} | tr '-' '_').rpt; \
	  $(NETSIM_SPOIL) --out $(NETSIM_SELFTEST)/$$name $$fault | tee -a $(NETSIM_SELFTEST)/selftest.rpt \
	    || { failed=1; continue; }; \
	  $(MAKE) --no-print-directory $$target NETLIST_SIM_NETLIST=$(NETSIM_SELFTEST)/$$name/netlist.v \
	    NETLIST_SIM_CHAINS=$(NETSIM_SELFTEST)/$$name/scan_chains.rpt NETSIM_RUN_DIR=$(NETSIM_SELFTEST)/$$name \
	    > $(NETSIM_SELFTEST)/$$name/make.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && tail -1 $$report 2>/dev/null | grep -qE '^(SCAN SHIFT|FOUR-STATE) FAIL$$'; then \
	    verdict="failed as it should"; \
	  else \
	    verdict="did not fail in its check: FAIL"; failed=1; \
	  fi; \
	  grep -h -E '^  ' $(NETSIM_SELFTEST)/$$name/make.log | head -4 | tee -a $(NETSIM_SELFTEST)/selftest.rpt; \
	  echo "$$name, $$target: $$verdict" | tee -a $(NETSIM_SELFTEST)/selftest.rpt; \
	done; \
	exit $$failed
