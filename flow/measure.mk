# ==============================================================================
# measure.mk - layout measurements beside sign-off
# ==============================================================================

.PHONY: measure measure-clock measure-read-path measure-hold measure-slvt measure-utilization measure-paths measure-selftest

# ------------------------------------------------------------------------------
# Inputs and limits
# ------------------------------------------------------------------------------

MEASURE_DB            ?= $(LAYOUT_DIR)/final.odb
FLOORPLAN_DB          ?= $(LAYOUT_DIR)/floorplan.odb
MEASURE_REPORTS       ?= $(LAYOUT_DIR)/reports/measure
MEASURE_SDC           ?= constraints/func/snoop_agent.sdc
MEASURE_CLOCKS        ?= clk_nest clk_reg
SKEW_SCHEDULE         ?= flow/skew_schedule.tcl

# Parasitics are extracted from the routing unless a SPEF is given. The kit
# has one extraction corner, so SS and FF see the same wires. The placement
# estimate is for a database without routing. A % in MEASURE_SPEF stands for
# the corner (SS, TT, FF), so that each corner reads its own SPEF.
MEASURE_SPEF          ?=
MEASURE_PARASITICS    ?= $(if $(MEASURE_SPEF),spef,extract)
MEASURE_RC_RULES      ?= $(PLATFORM_DIR)/rcx_patterns.rules

CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT      ?= 80

HOLD_BUFFER_NAMES     ?= ^hold[0-9]+$$
HOLD_BUFFER_LIMIT     ?= 10

# Hold buffer classes by the pins that their cone through buffers ends on.
# The buffer macros' write mask is tied high and left out.
HOLD_THROUGH_CELLS    ?= BUF* INV* CKINV* HB*
HOLD_MACRO_PINS       ?= fakeram_256x128/addr_in fakeram_256x128/wd_in \
                         fakeram_256x128/ce_in fakeram_256x128/we_in \
                         fakeregfile_128x64/raddr_in fakeregfile_128x64/waddr_in \
                         fakeregfile_128x64/wdata_in fakeregfile_128x64/ren_in \
                         fakeregfile_128x64/wen_in
HOLD_SCAN_PINS        ?= SDF*/SI

VT_FLAVOURS           ?= RVT *_ASAP7_75t_R LVT *_ASAP7_75t_L SLVT *_ASAP7_75t_SL
SLVT_FLAVOUR          ?= SLVT
SLVT_LIMIT            ?= 32

# The target of the specification, not the floorplan's own setting. The core
# is sized at 53% without tap cells, which add about 0.4 points here.
UTILIZATION_TARGET    ?= 53
UTILIZATION_TOLERANCE ?= 0.5

# Worst paths: how many of each kind, and the shares that set a path's class
PATHS_COUNT           ?= 10
PATHS_SHIFT_COUNT     ?= 1
PATHS_MACRO_SHARE     ?= 50
PATHS_CLOCK_SHARE     ?= 50
PATHS_WIRE_SHARE      ?= 20

export MEASURE_DB FLOORPLAN_DB MEASURE_SDC MEASURE_CLOCKS SKEW_SCHEDULE
export MEASURE_SPEF MEASURE_PARASITICS MEASURE_RC_RULES CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT
export HOLD_BUFFER_NAMES HOLD_BUFFER_LIMIT HOLD_THROUGH_CELLS HOLD_MACRO_PINS HOLD_SCAN_PINS
export VT_FLAVOURS SLVT_FLAVOUR SLVT_LIMIT
export UTILIZATION_TARGET UTILIZATION_TOLERANCE
export PATHS_MACRO_SHARE PATHS_CLOCK_SHARE PATHS_WIRE_SHARE

# Runs one script in the router, with the variables given, and shows its
# report. A run that writes no report has failed to measure.
measure_run = { mkdir -p $(MEASURE_REPORTS); rm -f $(MEASURE_REPORTS)/$(2).rpt; \
    echo "measure: $(2)"; \
    env $(3) MEASURE_REPORT=$(MEASURE_REPORTS)/$(2).rpt \
        $(PNR_RUN) scripts/$(1).tcl > $(MEASURE_REPORTS)/$(2).log 2>&1; \
    run_status=$$?; \
    if [ -s $(MEASURE_REPORTS)/$(2).rpt ]; then \
        cat $(MEASURE_REPORTS)/$(2).rpt; \
    else \
        tail -20 $(MEASURE_REPORTS)/$(2).log; \
        echo "$(2): FAIL, nothing measured, see $(MEASURE_REPORTS)/$(2).log"; \
        run_status=1; \
    fi; \
    if grep -E '$(UNMATCHED_CONSTRAINT)' $(MEASURE_REPORTS)/$(2).log; then \
        echo "$(2): FAIL, a constraint matches nothing"; \
        run_status=1; \
    fi; \
    [ $$run_status -eq 0 ]; }

SLOW_CORNER = MEASURE_CORNER=SS MEASURE_LIB_FILES='$(strip $(SLOW_LIB_FILES))' MEASURE_SPEF='$(subst %,SS,$(MEASURE_SPEF))'
TYP_CORNER  = MEASURE_CORNER=TT MEASURE_LIB_FILES='$(strip $(TYP_LIB_FILES))' MEASURE_SPEF='$(subst %,TT,$(MEASURE_SPEF))'
FAST_CORNER = MEASURE_CORNER=FF MEASURE_LIB_FILES='$(strip $(FAST_LIB_FILES))' MEASURE_SPEF='$(subst %,FF,$(MEASURE_SPEF))'

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------

# Both corners run even when the first misses
measure-clock:
	@status=0; \
	$(call measure_run,clock_report,clock_ss,$(SLOW_CORNER)) || status=1; \
	$(call measure_run,clock_report,clock_ff,$(FAST_CORNER)) || status=1; \
	exit $$status

# Reads nominal from the clock report at SS, so it runs after measure-clock
measure-read-path:
	@$(call measure_run,read_path_slack,read_path_ss,$(SLOW_CORNER) CLOCK_REPORT=$(MEASURE_REPORTS)/clock_ss.rpt)

measure-hold:
	@$(call measure_run,hold_buffers,hold_buffers,)

measure-slvt:
	@$(call measure_run,cell_share,cell_share,)

measure-utilization:
	@$(call measure_run,utilization,utilization,)

# Setup paths of the functional mode at SS and hold paths at FF, then the
# shift mode at every corner. One session each, since a session reads one
# mode's constraints at one corner.
PATHS_RUN = PATHS_RTL_FILES='$(RTL_FILES)'
PATHS_SECTIONS = paths_func_ss paths_func_ff paths_shift_ss paths_shift_tt paths_shift_ff

measure-paths:
	@status=0; \
	$(call measure_run,worst_paths,paths_func_ss,$(SLOW_CORNER) $(PATHS_RUN) PATHS_MODE=func MEASURE_SDC=$(MEASURE_SDC) \
	    PATHS_SETUP=$(PATHS_COUNT) PATHS_HOLD=0 PATHS_LEGEND=yes) || status=1; \
	$(call measure_run,worst_paths,paths_func_ff,$(FAST_CORNER) $(PATHS_RUN) PATHS_MODE=func MEASURE_SDC=$(MEASURE_SDC) \
	    PATHS_SETUP=0 PATHS_HOLD=$(PATHS_COUNT) PATHS_LEGEND=no) || status=1; \
	$(call measure_run,worst_paths,paths_shift_ss,$(SLOW_CORNER) $(PATHS_RUN) PATHS_MODE=shift MEASURE_SDC=$(SHIFT_SDC) \
	    PATHS_SETUP=$(PATHS_SHIFT_COUNT) PATHS_HOLD=$(PATHS_SHIFT_COUNT) PATHS_LEGEND=no) || status=1; \
	$(call measure_run,worst_paths,paths_shift_tt,$(TYP_CORNER) $(PATHS_RUN) PATHS_MODE=shift MEASURE_SDC=$(SHIFT_SDC) \
	    PATHS_SETUP=$(PATHS_SHIFT_COUNT) PATHS_HOLD=$(PATHS_SHIFT_COUNT) PATHS_LEGEND=no) || status=1; \
	$(call measure_run,worst_paths,paths_shift_ff,$(FAST_CORNER) $(PATHS_RUN) PATHS_MODE=shift MEASURE_SDC=$(SHIFT_SDC) \
	    PATHS_SETUP=$(PATHS_SHIFT_COUNT) PATHS_HOLD=$(PATHS_SHIFT_COUNT) PATHS_LEGEND=no) || status=1; \
	for section in $(PATHS_SECTIONS); do \
	    if [ -s $(MEASURE_REPORTS)/$$section.rpt ]; then cat $(MEASURE_REPORTS)/$$section.rpt; fi; \
	done > $(MEASURE_REPORTS)/worst_paths.rpt; \
	if [ $$status -ne 0 ]; then echo "measure-paths: FAIL" | tee -a $(MEASURE_REPORTS)/worst_paths.rpt; exit 1; fi; \
	echo "measure-paths: PASS" | tee -a $(MEASURE_REPORTS)/worst_paths.rpt

measure:
	@failed=""; \
	for target in measure-clock measure-read-path measure-hold measure-slvt measure-utilization; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: FAIL in$$failed"; exit 1; fi; \
	echo "measure: PASS"

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each case spoils one input. It passes only if its script fails and, where a
# miss is expected, names that miss on its verdict line.
SELFTEST_DIR = $(MEASURE_REPORTS)/selftest
PATHS_SELFTEST = $(PATHS_RUN) PATHS_MODE=func MEASURE_SDC=$(MEASURE_SDC) PATHS_SETUP=$(PATHS_COUNT) PATHS_HOLD=0 PATHS_LEGEND=no

measure_spoiled = { if $(call measure_run,$(1),selftest/$(2),$(3)) > $(SELFTEST_DIR)/$(2).out 2>&1; then \
        echo "selftest $(2): FAIL, the spoiled run passed"; false; \
    elif [ -n "$(4)" ] && ! tail -n 1 $(SELFTEST_DIR)/$(2).rpt 2>/dev/null | grep -q "FAIL (.*$(4)"; then \
        echo "selftest $(2): FAIL, the verdict does not name $(4)"; tail -3 $(SELFTEST_DIR)/$(2).out; false; \
    else \
        echo "selftest $(2): failed as it must"; \
    fi; }

measure-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@{ echo 'source $(abspath $(SKEW_SCHEDULE))'; \
	   echo 'foreach group [dict keys $$skew_schedule] {'; \
	   echo '    dict for {corner target} [dict get $$skew_schedule $$group targets] {'; \
	   echo '        dict set skew_schedule $$group targets $$corner [expr {$$target - 40}]'; \
	   echo '    }'; \
	   echo '}'; } > $(SELFTEST_DIR)/skew_schedule_moved.tcl
	@status=0; \
	$(call measure_spoiled,clock_report,schedule_moved,$(SLOW_CORNER) SKEW_SCHEDULE=$(SELFTEST_DIR)/skew_schedule_moved.tcl,off its target) || status=1; \
	$(call measure_spoiled,clock_report,insertion_limit,$(SLOW_CORNER) CLOCK_INSERTION_LIMIT=0,insertion delay) || status=1; \
	$(call measure_spoiled,clock_report,skew_limit,$(SLOW_CORNER) CLOCK_SKEW_LIMIT=0,clk_nest skew) || status=1; \
	$(call measure_spoiled,clock_report,no_database,$(SLOW_CORNER) MEASURE_DB=$(SELFTEST_DIR)/missing.odb,) || status=1; \
	$(call measure_spoiled,read_path_slack,read_path_report,$(SLOW_CORNER) CLOCK_REPORT=$(MEASURE_REPORTS)/clock_ff.rpt,) || status=1; \
	$(call measure_spoiled,hold_buffers,hold_limit,HOLD_BUFFER_LIMIT=0,hold buffer share) || status=1; \
	$(call measure_spoiled,hold_buffers,hold_names,HOLD_BUFFER_NAMES='^no_such_buffer$$',) || status=1; \
	$(call measure_spoiled,hold_buffers,hold_class_pins,HOLD_MACRO_PINS='$(HOLD_MACRO_PINS) fakeram_256x128/no_such_pin',) || status=1; \
	$(call measure_spoiled,cell_share,slvt_limit,SLVT_LIMIT=0,SLVT share) || status=1; \
	$(call measure_spoiled,cell_share,flavour_unmatched,VT_FLAVOURS='RVT *_ASAP7_75t_R LVT *_ASAP7_75t_L SLVT *_SLVT',) || status=1; \
	$(call measure_spoiled,utilization,utilization_target,UTILIZATION_TARGET=60,utilization off its target) || status=1; \
	$(call measure_spoiled,worst_paths,paths_no_spef,$(SLOW_CORNER) $(PATHS_SELFTEST) MEASURE_SPEF=$(SELFTEST_DIR)/missing.spef MEASURE_PARASITICS=spef,) || status=1; \
	$(call measure_spoiled,worst_paths,paths_unrouted,$(SLOW_CORNER) $(PATHS_SELFTEST) MEASURE_DB=$(FLOORPLAN_DB),) || status=1; \
	$(call measure_spoiled,worst_paths,paths_scan_pins,$(SLOW_CORNER) $(PATHS_SELFTEST) HOLD_SCAN_PINS='$(HOLD_SCAN_PINS) SDF*/no_such_pin',) || status=1; \
	$(call measure_spoiled,worst_paths,paths_through_cells,$(SLOW_CORNER) $(PATHS_SELFTEST) HOLD_THROUGH_CELLS='NO_SUCH_BUFFER*',) || status=1; \
	if [ $$status -ne 0 ]; then echo "measure-selftest: FAIL"; exit 1; fi; \
	echo "measure-selftest: PASS"

# ------------------------------------------------------------------------------
# Accounting of a layout folder
# ------------------------------------------------------------------------------

# Cells by origin and stage, and the leakage of the SLVT cells at TT against
# their LVT twins, read from the stage databases of ACCOUNT_LAYOUT, which can
# be another build's layout folder. ACCOUNT_RUN names that layout in the
# generated tables.
ACCOUNT_LAYOUT        ?= $(LAYOUT_DIR)
ACCOUNT_REPORTS       ?= $(BUILD)/accounting
ACCOUNT_STAGES        ?= floorplan placed cts routed final
ACCOUNT_RUN           ?=
TWIN_FLAVOUR          ?= LVT
CLOCK_GATE_MASTERS    ?= ICG*

export TWIN_FLAVOUR

# Lists the cells of one stage database
account_list = MEASURE_DB=$(ACCOUNT_LAYOUT)/$(1).odb CELL_LIST=$(ACCOUNT_REPORTS)/cells_$(1).tsv \
    $(PNR_RUN) scripts/cell_list.tcl > $(ACCOUNT_REPORTS)/cells_$(1).log 2>&1 \
    || { tail -5 $(ACCOUNT_REPORTS)/cells_$(1).log; echo "$(ACCOUNT_LAYOUT)/$(1).odb: cannot list its cells"; exit 1; }

.PHONY: slvt-leakage cell-accounting

slvt-leakage:
	@mkdir -p $(ACCOUNT_REPORTS)
	@rm -f $(ACCOUNT_REPORTS)/cells_final.tsv $(ACCOUNT_REPORTS)/slvt_leakage.rpt
	@$(call account_list,final)
	@$(PYTHON) scripts/slvt_leakage.py --cells $(ACCOUNT_REPORTS)/cells_final.tsv --corner TT \
	    --liberty $(filter-out %/fakeram_256x128.lib %/fakeregfile_128x64.lib,$(TYP_LIB_FILES)) \
	    --flavours '$(VT_FLAVOURS)' --limited $(SLVT_FLAVOUR) --twin $(TWIN_FLAVOUR) \
	    --listing $(ACCOUNT_REPORTS)/slvt_leakage.tsv --run "$(ACCOUNT_RUN)" \
	    > $(ACCOUNT_REPORTS)/slvt_leakage.rpt || { rm -f $(ACCOUNT_REPORTS)/slvt_leakage.rpt; exit 1; }
	@cat $(ACCOUNT_REPORTS)/slvt_leakage.rpt

# The final database is listed by slvt-leakage.
cell-accounting: slvt-leakage
	@for stage in $(filter-out final,$(ACCOUNT_STAGES)); do \
	    rm -f $(ACCOUNT_REPORTS)/cells_$$stage.tsv; \
	    $(call account_list,$$stage); \
	done
	@$(PYTHON) scripts/cell_accounting.py \
	    $(foreach stage,$(ACCOUNT_STAGES),--stage $(stage)=$(ACCOUNT_REPORTS)/cells_$(stage).tsv) \
	    --flavours '$(VT_FLAVOURS)' --limited $(SLVT_FLAVOUR) --twin $(TWIN_FLAVOUR) \
	    --clock-gates '$(CLOCK_GATE_MASTERS)' --clock-muxes '$(CLOCK_MUX_PATTERN)' \
	    --leakage $(ACCOUNT_REPORTS)/slvt_leakage.tsv --run "$(ACCOUNT_RUN)" \
	    > $(ACCOUNT_REPORTS)/cell_accounting.rst || { rm -f $(ACCOUNT_REPORTS)/cell_accounting.rst; exit 1; }
	@cat $(ACCOUNT_REPORTS)/cell_accounting.rst
