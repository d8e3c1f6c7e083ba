# ==============================================================================
# tb.mk - testbench build and runs
# ==============================================================================

TB_BUILD  := $(BUILD)/tb
TB_TOP    := snoop_agent_tb
TB_PERIOD := 1.176

# RTL in dependency order: packages first, the top last
TB_RTL_PKG   := $(sort $(wildcard rtl/*_pkg.sv))
TB_RTL       := $(TB_RTL_PKG) \
                $(filter-out $(TB_RTL_PKG) rtl/snoop_agent.sv,$(sort $(wildcard rtl/*.sv))) \
                rtl/snoop_agent.sv
TB_MODELS    := $(sort $(wildcard tb/macros/*.v tb/macros/*.sv tb/cells/*.v tb/cells/*.sv))
TB_SOURCES   := model/snoop_agent_model.sv \
                tb/tb_base.sv \
                tb/ring_agent.sv \
                tb/l2_agent.sv \
                tb/reg_agent.sv \
                tb/scoreboard.sv \
                tb/snoop_agent_tb.sv

# One entry a run; commas stand for the spaces between plusargs.
TB_RUNS := +test=workload \
           +test=collide \
           +test=stride \
           +test=ecc \
           +test=exhaust \
           +test=own \
           +test=reset_nest \
           +test=reset_reg \
           +test=cases \
           +test=random,+seed=1 \
           +test=random,+seed=2 \
           +test=scan

TB_VERILATOR := $(TB_BUILD)/verilator/V$(TB_TOP)

.PHONY: sim sim-verilator sim-simulator sim-compare tb-build

# Every run in both simulators, then the comparison, and only then the verdict
sim: $(TB_VERILATOR) $(TB_BUILD)/simulator/files.f
	@status=0; \
	$(MAKE) --no-print-directory sim-verilator || status=1; \
	$(MAKE) --no-print-directory sim-simulator || status=1; \
	$(MAKE) --no-print-directory sim-compare || status=1; \
	exit $$status

tb-build: $(TB_VERILATOR)

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

$(TB_VERILATOR): $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style --x-initial unique --x-assign unique --top-module $(TB_TOP) \
	  -Mdir $(TB_BUILD)/verilator \
	  $(TB_RTL_PKG) $(TB_MODELS) $(filter-out $(TB_RTL_PKG),$(TB_RTL)) $(TB_SOURCES) \
	  > $(TB_BUILD)/verilator/build.log 2>&1 || (tail -40 $(TB_BUILD)/verilator/build.log; false)

# Each run must end with BENCH PASS; Verilator's own report lines start with '-'.
# Variables without a reset start random, as in the sign-off's runs.
sim-verilator: $(TB_VERILATOR)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  name="$$(echo $$run | tr -d '+' | tr ',=' '_-')"; \
	  log=$(TB_BUILD)/logs/verilator_$$name.log; \
	  t0=$$(date +%s.%N); \
	  $(TB_VERILATOR) +verilator+seed+1 $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last="$$(grep -v '^- ' $$log | tail -1)"; \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf 'verilator  %-22s %-4s %6.2f s\n' "$$name" $$verdict $$(awk "BEGIN{print $$t1 - $$t0}"); \
	done; \
	end=$$(date +%s.%N); \
	printf 'verilator  all runs            %6.2f s\n' $$(awk "BEGIN{print $$end - $$start}"); \
	exit $$failed

# ------------------------------------------------------------------------------
# The project's simulator
# ------------------------------------------------------------------------------

$(TB_BUILD)/simulator/files.f: $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/simulator
	@printf '%s\n' --timescale 1ns/1ps $(TB_RTL_PKG) $(TB_MODELS) \
	  $(filter-out $(TB_RTL_PKG),$(TB_RTL)) $(TB_SOURCES) > $@

sim-simulator: $(TB_BUILD)/simulator/files.f
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  name="$$(echo $$run | tr -d '+' | tr ',=' '_-')"; \
	  log=$(TB_BUILD)/logs/simulator_$$name.log; \
	  t0=$$(date +%s.%N); \
	  $(SIM_RUN) -f $(TB_BUILD)/simulator/files.f --top $(TB_TOP) --seed 1 $$args \
	    +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  t1=$$(date +%s.%N); \
	  last="$$(grep -v '^- ' $$log | tail -1)"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf 'simulator  %-22s %-4s %6.2f s\n' "$$name" $$verdict $$(awk "BEGIN{print $$t1 - $$t0}"); \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Both simulators must run the bench alike
# ------------------------------------------------------------------------------

# The stimulus is drawn from seeded sources, so each run's traffic summary is
# the same in both simulators unless one of them runs the bench wrongly.
sim-compare:
	@failed=0; \
	for run in $(TB_RUNS); do \
	  name="$$(echo $$run | tr -d '+' | tr ',=' '_-')"; \
	  one="$$(grep '^snoops ' $(TB_BUILD)/logs/verilator_$$name.log)"; \
	  two="$$(grep '^snoops ' $(TB_BUILD)/logs/simulator_$$name.log)"; \
	  if [ -z "$$one" ] || [ "$$one" != "$$two" ]; then \
	    echo "compare    $$name: the simulators disagree"; echo "  $$one"; echo "  $$two"; failed=1; \
	  fi; \
	done; \
	exit $$failed
