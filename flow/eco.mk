# ==============================================================================
# eco.mk - release 1.2 functional ECO on the release 1.1 layout
# ==============================================================================

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_SYNTH      := $(ECO_DIR)/synth
ECO_LAYOUT     := $(ECO_DIR)/layout
ECO_STAMP      := $(ECO_DIR)/stamps
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_FOLDERS    := rtl tb model

# Runs that the bench patch adds. The sign-off bench takes twelve runs, so
# there +test=ecc and +test=reset_reg go on with them, and make eco-sim runs
# them alone as well.
ECO_TEST_RUNS  := +test=refresh_wait +test=reset_frame
ECO_TB_RUNS    := $(TB_RUNS) $(ECO_TEST_RUNS)

.PHONY: eco-src eco-synth eco-edit eco-layout eco-gds eco-views eco-sim eco-tests-check eco-equiv eco-frozen eco-frozen-check

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

eco-src: $(ECO_SRC)/design.json

$(ECO_STAMP)/src: FORCE
	@mkdir -p $(ECO_STAMP)
	@$(STAMP) $@ $(ECO_PATCHES) design.json scripts/eco_sources.py \
	    $(foreach folder,$(ECO_FOLDERS),$(shell find $(folder) -type f | sort))

$(ECO_SRC)/design.json: $(ECO_STAMP)/src
	$(PYTHON) scripts/eco_sources.py --out $(ECO_SRC) --folders $(ECO_FOLDERS) --patches $(ECO_PATCHES) \
	    --design design.json

ECO_RTL_PKG := $(ECO_SRC)/rtl/snoop_agent_pkg.sv
ECO_RTL      = $(ECO_RTL_PKG) $(filter-out $(ECO_RTL_PKG) $(ECO_SRC)/rtl/snoop_agent.sv,$(sort $(shell ls $(ECO_SRC)/rtl/*.sv 2>/dev/null))) \
               $(ECO_SRC)/rtl/snoop_agent.sv

# ------------------------------------------------------------------------------
# Bench on the patched sources
# ------------------------------------------------------------------------------

eco_bench = TB_BUILD=$(1) TB_RTL_PKG="$(2)" TB_RTL="$(3)" \
    TB_MODELS="$(sort $(shell ls $(ECO_SRC)/tb/macros/*.v $(ECO_SRC)/tb/macros/*.sv $(ECO_SRC)/tb/cells/*.v $(ECO_SRC)/tb/cells/*.sv 2>/dev/null))" \
    TB_SOURCES="$(addprefix $(ECO_SRC)/,$(TB_SOURCES))" TB_RUNS="$(4)"

# Every run of the patched bench on the patched RTL, in both simulators
eco-sim: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory sim $(call eco_bench,$(ECO_DIR)/tb,$(ECO_RTL_PKG),$(ECO_RTL),$(ECO_TB_RUNS))

# The new runs must fail on the released RTL and pass on the patched RTL
eco-tests-check: $(ECO_SRC)/design.json
	@if $(MAKE) --no-print-directory sim-verilator \
	    $(call eco_bench,$(ECO_DIR)/tb_release,$(TB_RTL_PKG),$(TB_RTL),$(ECO_TEST_RUNS)); then \
	    echo "eco-tests-check: the new runs pass on the released RTL, so they show nothing"; exit 1; fi
	@for run in $(ECO_TEST_RUNS); do \
	    name="$$(echo $$run | tr -d '+' | tr ',=' '_-')"; \
	    grep -q "^BENCH FAIL" $(ECO_DIR)/tb_release/logs/verilator_$$name.log || \
	        { echo "eco-tests-check: $$name did not fail its own check on the released RTL"; exit 1; }; \
	    echo "eco-tests-check: $$name fails on the released RTL"; \
	done
	@$(MAKE) --no-print-directory sim-verilator \
	    $(call eco_bench,$(ECO_DIR)/tb_patched,$(ECO_RTL_PKG),$(ECO_RTL),$(ECO_TEST_RUNS))

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

eco-synth: $(ECO_SYNTH)/snoop_agent.v

$(ECO_STAMP)/synth: $(ECO_SRC)/design.json FORCE
	@$(STAMP) $@ --value depth=$(INFLIGHT_DEPTH) --value tool="$(SYNTH_VERSION)" \
	    $(ECO_RTL) $(FUNC_SDC) /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) tools/tools.mk

$(ECO_SYNTH)/snoop_agent.v: $(ECO_STAMP)/synth
	@mkdir -p $(ECO_SYNTH)
	@printf '%s\n' $(ECO_RTL) > $(ECO_SYNTH)/rtl.list
	$(SYNTH_RUN) rtl $(ECO_SYNTH)/rtl.list depth $(INFLIGHT_DEPTH) out $(ECO_SYNTH) \
	    > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# Equivalence of the patched netlist with the patched RTL
eco-equiv: $(ECO_SYNTH)/snoop_agent.v
	$(PYTHON) $(EQUIV_JOB) --synth-dir $(ECO_SYNTH) --out $(ECO_SYNTH)/equivalence \
	    $(addprefix --clock ,$(EQUIV_CLOCKS)) --hold scan_en=0 --threads $(THREADS) --checker $(EQUIV)

# ------------------------------------------------------------------------------
# Patch of the routed netlist
# ------------------------------------------------------------------------------

# Registers whose next state changed, the logic that feeds them and the dead
# gates, as an edit of the release 1.1 database. Flops of the patch take the
# scan twin that the scan step gives the same flop.
ECO_SCAN_MAP := DFFHQNx1_ASAP7_75t_L=SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L=SDFHx2_ASAP7_75t_L \
                DFFHQNx3_ASAP7_75t_L=SDFHx3_ASAP7_75t_L

eco-edit: $(ECO_DIR)/patch/edit.tcl

$(ECO_STAMP)/edit: $(ECO_SYNTH)/snoop_agent.v $(LAYOUT_DIR)/final.odb FORCE
	@$(STAMP) $@ --value scan="$(ECO_SCAN_MAP)" --value libs="$(SLOW_LIB_FILES)" \
	    $(ECO_SYNTH)/snoop_agent.v $(LAYOUT_DIR)/final.v flow/eco_patch.py $(EQUIV_PAIRED)

# Compare points whose signatures of random values differ take the new
# netlist's logic at their pin. An old cell stands in for a new one only where
# it has the same function of the same old nets, so the logic behind each such
# pin is right by construction. A changed point that the signatures miss is
# found by the paired equivalence check, which proves the patched netlist
# equal to the new one register by register; the points it lists are patched
# in the next round, for at most ECO_ROUNDS.
ECO_ROUNDS ?= 4

$(ECO_DIR)/patch/edit.tcl: $(ECO_STAMP)/edit
	@rm -rf $(ECO_DIR)/patch && mkdir -p $(ECO_DIR)/patch/points
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    $(PYTHON) flow/eco_patch.py --old $(LAYOUT_DIR)/final.v --new $(ECO_SYNTH)/snoop_agent.v \
	        --liberty $(SLOW_LIB_FILES) --hold $(SCAN_ENABLE)=0 test_mode=0 --scan-map $(ECO_SCAN_MAP) \
	        --force $$(ls $(ECO_DIR)/patch/points/*.txt 2>/dev/null) \
	        --tcl $(ECO_DIR)/patch/edit.candidate.tcl --verilog $(ECO_DIR)/patch/patched.v \
	        --report $(ECO_DIR)/patch/edit.json > $(ECO_DIR)/patch/edit.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/patch/edit.log; exit 1; }; \
	    echo "eco-edit: round $$round: $$(tail -1 $(ECO_DIR)/patch/edit.log)"; \
	    $(PYTHON) $(EQUIV_PAIRED) --golden $(ECO_SYNTH)/snoop_agent.v --candidate $(ECO_DIR)/patch/patched.v \
	        --libraries $(ECO_SYNTH)/libraries.list $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	        --hold $(SCAN_ENABLE)=0 --hold test_mode=0 --threads $(THREADS) --out $(ECO_DIR)/patch/equivalence \
	        --trace $(ECO_DIR)/patch/round$$round.vcd --points $(ECO_DIR)/patch/points/round$$round.txt \
	        --checker $(EQUIV); \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then mv $(ECO_DIR)/patch/edit.candidate.tcl $@; exit 0; fi; \
	    if [ $$status -ne 1 ]; then echo "eco-edit: the equivalence check gave no verdict"; exit 1; fi; \
	    echo "eco-edit: round $$round: $$(wc -l < $(ECO_DIR)/patch/points/round$$round.txt) points differ"; \
	done; \
	echo "eco-edit: the patch still differs after $(ECO_ROUNDS) rounds"; exit 1

# ------------------------------------------------------------------------------
# Layout of the patch
# ------------------------------------------------------------------------------

ECO_LAYOUT_INPUTS = $(ECO_DIR)/patch/edit.tcl $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/reports/scan_chains.rpt \
                    $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(wildcard $(dir $(SHIFT_SDC))*.sdc) \
                    flow/functional_eco.tcl flow/shift_mode.tcl $(PNR_HOOKS)
ECO_LAYOUT_VALUES = $(ECO_VALUES) ECO_NEIGHBOUR_RADIUS ECO_SPREAD_DENSITY PATCH_SETUP_MARGIN PATCH_HOLD_MARGIN

eco-layout: $(ECO_LAYOUT)/final.odb
	@cat $(ECO_LAYOUT)/reports/functional_eco_summary.rpt

$(ECO_STAMP)/layout: $(ECO_DIR)/patch/edit.tcl FORCE
	@$(STAMP) $@ $(foreach name,$(ECO_LAYOUT_VALUES),--value '$(name)=$($(name))') $(ECO_LAYOUT_INPUTS)

$(ECO_LAYOUT)/final.odb: $(ECO_STAMP)/layout
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	@echo "layout: flow/functional_eco.tcl"
	@start=$$(date +%s); \
	ECO_START_DB=$(LAYOUT_DIR)/final.odb ECO_START_CHAINS=$(LAYOUT_DIR)/reports/scan_chains.rpt \
	ECO_EDIT=$(ECO_DIR)/patch/edit.tcl ECO_DIR=$(ECO_LAYOUT) \
	    $(PNR_RUN) flow/functional_eco.tcl > $(ECO_LAYOUT)/logs/functional_eco.log 2>&1 \
	    || { tail -40 $(ECO_LAYOUT)/logs/functional_eco.log; exit 1; }; \
	if grep -E '$(UNMATCHED_CONSTRAINT)' $(ECO_LAYOUT)/logs/functional_eco.log; then \
	    echo "layout: functional_eco: a constraint matches nothing"; exit 1; fi; \
	echo "layout: functional_eco took $$(( $$(date +%s) - start )) s"

# GDS and views of the patched layout, by the release's own rules on its
# folder. The start's stages are not rebuilt there, so the GDS and the views
# are cleared here whenever the layout is newer. The inner make takes another
# ECO folder, so that its rules for the layout folder are the release's and
# not these.
eco-gds: $(ECO_LAYOUT)/final.gds
eco-views: $(ECO_LAYOUT)/view_work/views.done

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/gds.py
	@rm -f $@
	@$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) ECO_DIR=$(ECO_DIR)/nested -o $(ECO_LAYOUT)/final.odb gds

$(ECO_LAYOUT)/view_work/views.done: $(ECO_LAYOUT)/final.gds flow/views.tcl flow/views_layout.tcl flow/views_sdc.tcl \
                                    $(wildcard constraints/*/*.sdc)
	@rm -rf $(ECO_LAYOUT)/views $(ECO_LAYOUT)/view_work
	@$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) ECO_DIR=$(ECO_DIR)/nested -o $(ECO_LAYOUT)/final.odb views
	@touch $@

# ------------------------------------------------------------------------------
# Frozen table and goals of the ECO's sign-off configuration
# ------------------------------------------------------------------------------

ECO_FROZEN        := signoff/eco_frozen.toml
ECO_FROZEN_SOURCE ?= the patched RTL

eco_frozen = $(PYTHON) scripts/eco_frozen.py --report $(ECO_DIR)/patch/edit.json --start $(LAYOUT_DIR)/final.def \
    --source "$(ECO_FROZEN_SOURCE)" --out $(1)

# Written from the patch before its layout is made
eco-frozen: $(ECO_DIR)/patch/edit.tcl scripts/eco_frozen.py
	$(call eco_frozen,$(ECO_FROZEN))

# The committed table must be that of the current patch
eco-frozen-check: $(ECO_DIR)/patch/edit.tcl scripts/eco_frozen.py
	@$(call eco_frozen,$(ECO_DIR)/patch/eco_frozen.toml)
	@cmp $(ECO_DIR)/patch/eco_frozen.toml $(ECO_FROZEN) || \
	    { echo "$(ECO_FROZEN) is not that of the current patch: run make eco-frozen"; exit 1; }

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

.PHONY: eco-picture eco-doc-picture

# The ECO layout with each cell that the start layout lacks circled
eco-picture: $(ECO_LAYOUT)/final.odb flow/eco_picture.tcl flow/mark_picture.py
	@mkdir -p $(ECO_LAYOUT)/logs
	PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_START_DEF=$(LAYOUT_DIR)/final.def \
	PICTURE_MARKS=$(ECO_LAYOUT)/reports/eco_cells.txt PICTURE_PNG=$(ECO_LAYOUT)/eco_cells.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	    flow/eco_picture.tcl > $(ECO_LAYOUT)/logs/picture_eco.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/picture_eco.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd src=$(ECO_LAYOUT)/eco_cells.png -rd marks=$(ECO_LAYOUT)/reports/eco_cells.txt \
	    -rd dst=doc/eco_layout.png -rd out_width=800 -r flow/mark_picture.py

# The README's picture of the release 1.2 layout
eco-doc-picture: $(ECO_LAYOUT)/final.odb
	@rm -f $(ECO_LAYOUT)/final.png
	@$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) ECO_DIR=$(ECO_DIR)/nested -o $(ECO_LAYOUT)/final.odb doc-picture

# ------------------------------------------------------------------------------
# Checks of the ECO's own scripts on spoiled inputs
# ------------------------------------------------------------------------------

.PHONY: eco-selftest

# The patch with one data pin left open must fail its own final check, and a
# frozen table that differs from the patch's must be refused. The spoiled
# patch is made the quick way, without pin moves and with small proofs, since
# only its final check is in question.
eco-selftest: $(ECO_DIR)/patch/edit.tcl
	@mkdir -p $(ECO_DIR)/selftest
	@if $(PYTHON) flow/eco_patch.py --old $(LAYOUT_DIR)/final.v --new $(ECO_SYNTH)/snoop_agent.v \
	    --liberty $(SLOW_LIB_FILES) --hold $(SCAN_ENABLE)=0 test_mode=0 --scan-map $(ECO_SCAN_MAP) --spoil \
	    --no-redrive --idle 0 --cone-limit 400 --solver-timeout 2000 \
	    --tcl $(ECO_DIR)/selftest/edit.tcl --report $(ECO_DIR)/selftest/edit.json > $(ECO_DIR)/selftest/spoil.log 2>&1; then \
	    echo "eco-selftest: the spoiled patch passed its check"; exit 1; fi
	@grep -q "the patched netlist differs" $(ECO_DIR)/selftest/spoil.log || \
	    { tail -5 $(ECO_DIR)/selftest/spoil.log; echo "eco-selftest: the spoiled patch failed for another cause"; exit 1; }
	@echo "eco-selftest: spoiled patch refused: $$(tail -1 $(ECO_DIR)/selftest/spoil.log)"
	@{ cat $(ECO_FROZEN); echo '# spoiled'; } > $(ECO_DIR)/selftest/eco_frozen.toml
	@if $(MAKE) --no-print-directory eco-frozen-check ECO_FROZEN=$(ECO_DIR)/selftest/eco_frozen.toml > $(ECO_DIR)/selftest/frozen.log 2>&1; then \
	    echo "eco-selftest: a frozen table unlike the patch's passed"; exit 1; fi
	@grep -q "is not that of the current patch" $(ECO_DIR)/selftest/frozen.log || \
	    { tail -5 $(ECO_DIR)/selftest/frozen.log; echo "eco-selftest: the frozen check failed for another cause"; exit 1; }
	@echo "eco-selftest: frozen table unlike the patch's refused"

# ------------------------------------------------------------------------------
# Protocol models of release 1.2, outside CI
# ------------------------------------------------------------------------------

.PHONY: eco-model eco-model-counterexamples

eco-model eco-model-counterexamples: $(ECO_SRC)/design.json
	@cd $(ECO_SRC) && $(MAKE) --no-print-directory -f model/model.mk $(patsubst eco-%,%,$@) \
	    MODEL_DIR=$(abspath $(ECO_DIR))/model MODEL_THREADS=$(THREADS)
