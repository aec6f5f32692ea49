# ============================================================================
# eco1.mk : patched RTL, lint, synthesis, size and layout of ECO 1
# ============================================================================

ECO1_DIR     ?= build/eco1
ECO1_PATCH   := eco/eco1.patch
ECO1_VARIANT ?= eco1
ECO1_CORES   ?= 8
ECO1_WORK    ?= $(WORK_HOME)

ECO1_ROOT    := $(abspath $(ECO1_DIR))
ECO1_RESULTS  = $(ECO1_WORK)/results/ihp-sg13g2/aoede_mod/$(ECO1_VARIANT)
ECO1_REPORTS  = $(ECO1_WORK)/reports/ihp-sg13g2/aoede_mod/$(ECO1_VARIANT)

# Netlist of release 1.1, which the size is measured against
ECO1_FROZEN  ?= $(WORK_HOME)/results/ihp-sg13g2/aoede_mod/base/1_2_yosys.v

ECO1_LIB_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                   RM_IHPSG13_2P_1024x32_c2_bm_bist
ECO1_SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO1_LIBS       := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(ECO1_LIB_MACROS),$(ECO1_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: eco1-rtl eco1-lint eco1-synth eco1-size

# ----------------------------------------------------------------------------
# Patched copy of the frozen RTL
# ----------------------------------------------------------------------------
# patch accepts a hunk at an offset or with fuzz and only says so, so its
# report is searched for either and the copy is refused. The bench files of
# the ECO share the folder, so only rtl/ is replaced. design.json of the copy
# names the patched RTL and testbench and the runs of the ECO.
define eco1_copy
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/design.json
	mkdir -p $(ECO1_DIR)
	cp -r rtl $(ECO1_DIR)/rtl
	patch -d $(ECO1_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(CURDIR)/$(ECO1_PATCH) > $(ECO1_DIR)/patch.log
	cat $(ECO1_DIR)/patch.log
	! grep -E "offset|fuzz|reject|ignored" $(ECO1_DIR)/patch.log
	python3 eco/eco1_design.py --copy $(ECO1_DIR) --out $(ECO1_DIR)/design.json
endef

$(ECO1_DIR)/design.json: $(ECO1_PATCH) design.json eco/eco1_design.py $(wildcard rtl/*.sv) \
                         $(ECO1_DIR)/tb/aoede_mod_tb.sv
	$(eco1_copy)

eco1-rtl: $(ECO1_DIR)/tb/aoede_mod_tb.sv
	$(eco1_copy)

# ----------------------------------------------------------------------------
# Lint of the patched copy
# ----------------------------------------------------------------------------
# Verilator stops on errors only. The warnings that the patch adds to those
# of the frozen RTL are printed for review, without line numbers.
ECO1_LINT_FROZEN   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ECO1_LINT_PATCHED  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DIR)/design.json'))['files']))")
ECO1_MODELS        = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v \
                     $(foreach m,$(ECO1_LIB_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist \
                       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(ECO1_SRAM_DIR)/verilog/$(m).v)
ECO1_VERILATOR     = verilator --lint-only -Wall -Wno-fatal --top-module aoede_mod $(addprefix -v ,$(ECO1_MODELS))
ECO1_WARNINGS      = grep '^%Warning' $(1) | grep -v ' /opt/' | sed -E 's|$(ECO1_DIR)/||; s|:[0-9]+:[0-9]+:|:|' | sort

eco1-lint: eco1-rtl
	$(ECO1_VERILATOR) $(ECO1_LINT_FROZEN) > $(ECO1_DIR)/lint_frozen.log 2>&1 \
	    || { grep -A3 '^%Error' $(ECO1_DIR)/lint_frozen.log; exit 1; }
	$(ECO1_VERILATOR) $(ECO1_LINT_PATCHED) > $(ECO1_DIR)/lint_patched.log 2>&1 \
	    || { grep -A3 '^%Error' $(ECO1_DIR)/lint_patched.log; exit 1; }
	$(call ECO1_WARNINGS,$(ECO1_DIR)/lint_frozen.log) > $(ECO1_DIR)/lint_frozen.txt
	$(call ECO1_WARNINGS,$(ECO1_DIR)/lint_patched.log) > $(ECO1_DIR)/lint_patched.txt
	@echo "Warnings added by the patch:"
	@comm -13 $(ECO1_DIR)/lint_frozen.txt $(ECO1_DIR)/lint_patched.txt
	yosys -q -p "$(foreach l,$(ECO1_LIBS),read_liberty -lib $(l);) read_slang $(ECO1_LINT_PATCHED) --top aoede_mod; \
	    hierarchy -check -top aoede_mod"

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The flow's synthesis stage alone, in a variant of its own
ECO1_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO1_WORK) \
            FLOW_VARIANT=$(ECO1_VARIANT) SDC_FILE=$(SDC_FILE) \
            MAC_LANES=$(MAC_LANES) NUM_CORES=$(ECO1_CORES) \
            VERILOG_FILES="$(ECO1_ROOT)/rtl/aoede_pkg.sv $(filter-out %/aoede_pkg.sv,$(sort $(wildcard $(ECO1_ROOT)/rtl/*.sv)))"

eco1-synth: eco1-rtl $(SDC_FILE)
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) synth
	python3 flow/cell_count.py $(ECO1_REPORTS)/synth_stat.json $(LIBERTY) \
	    > $(ECO1_REPORTS)/synth_cells.txt
	cat $(ECO1_REPORTS)/synth_cells.txt

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# Measured on the release's layout: a swept release cell whose net the patch
# can read stays only if the final netlist still holds it
eco1-size:
	python3 eco/eco1_diff.py --frozen $(ECO1_FROZEN) --patched $(ECO1_RESULTS)/1_2_yosys.v \
	    --liberty $(ECO1_LIBS) --database $(ECO1_RELEASE)/6_final.v > $(ECO1_REPORTS)/eco1_size.txt \
	    || { cat $(ECO1_REPORTS)/eco1_size.txt; exit 1; }
	cat $(ECO1_REPORTS)/eco1_size.txt

# ----------------------------------------------------------------------------
# Layout of the ECO on the routed release
# ----------------------------------------------------------------------------
# The cone copy comes from the two netlists (eco/eco1_edits.py) and is
# applied and placed on the release's 6_final.odb in the ECO's variant
# (eco/eco1_layout.tcl). Every route of the ECO is a held route
# (eco/eco1_route.tcl): in a scratch session, each net that keeps its wire
# is held, the nets without wires are routed, and their wires are copied
# into the ECO's database, so no other net is routed again. Rounds
# (eco/eco1_rounds.tcl) take the nets of violations and open nets off again
# and repair antennas until a round finds nothing to route. The routed ECO
# is then reported once for its parasitics, repaired on them
# (eco/eco1_repair.tcl), routed and rounded again, filled by
# flow/signoff_eco_fill.tcl and checked, and the report and GDS steps make
# 6_final of the variant.
ECO1_RELEASE  = $(WORK_HOME)/results/ihp-sg13g2/aoede_mod/base
ECO1_SPEF_DIR = $(ECO1_WORK)/eco_parasitics/$(ECO1_VARIANT)

ECO1_RUN = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO1_WORK) \
           FLOW_VARIANT=$(ECO1_VARIANT) SDC_FILE=$(SDC_FILE) \
           MAC_LANES=$(MAC_LANES) NUM_CORES=$(ECO1_CORES)

# Held route of the hand-off $(1) (.odb, .def and .guide) into $(2), with
# the router report $(3), the log $(4) and $(5) router iterations
ECO1_ROUTE_ITERATIONS ?= 5
define eco1_route
	rm -f $(ECO1_RESULTS)/$(2); \
	$(ECO1_RUN) ECO1_ROUTE_IN=$(1) ECO1_ROUTE_OUT=$(2) ECO1_ROUTE_REPORT=$(ECO1_REPORTS)/$(3) \
	    ECO1_ROUTE_ITERATIONS=$(5) \
	    RUN_SCRIPT=$(CURDIR)/eco/eco1_route.tcl RUN_LOG_NAME_STEM=$(4) run && \
	test -f $(ECO1_RESULTS)/$(2)
endef

# Rounds on the routed database $(1) with its router report $(2), each a
# session that finds the nets to route and a held route of them, until a
# round finds nothing to route. A round stops after the router's seventh
# iteration (0 to 6), ahead of its first stubborn-tiles pass: on the first
# round of ECO 1 that pass took 6.6 minutes (37 minutes of CPU) for 23 to
# 18 violations, and a round of 20 iterations would have taken about 45.
# The nets that are left go to the next round with their partners. An
# antenna repair takes a round of its own and another to check it.
ECO1_ROUNDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
ECO1_ROUND_ITERATIONS ?= 7
define eco1_rounds
	rm -f $(ECO1_REPORTS)/$(2).last; \
	for round in $(ECO1_ROUNDS); do \
	    rm -f $(ECO1_REPORTS)/$(3).status; \
	    $(ECO1_RUN) ROUND_ODB=$(1) ROUND_REPORT=$(ECO1_REPORTS)/$(2) ROUND_STATUS=$(ECO1_REPORTS)/$(3).status \
	        ECO1_HANDOFF=$(3) RUN_SCRIPT=$(CURDIR)/eco/eco1_rounds.tcl RUN_LOG_NAME_STEM=$(3)$$round run || exit 1; \
	    test -f $(ECO1_REPORTS)/$(3).status || { echo "route round $$round wrote no status"; exit 1; }; \
	    echo "route round $$round: $$(cat $(ECO1_REPORTS)/$(3).status)"; \
	    if [ "$$(cat $(ECO1_REPORTS)/$(3).status)" = clean ]; then exit 0; fi; \
	    $(call eco1_route,$(3),$(1),$(2),$(3)_route$$round,$(ECO1_ROUND_ITERATIONS)) || exit 1; \
	done; \
	echo "route rounds: not clean after rounds $(ECO1_ROUNDS)"; exit 1
endef

.PHONY: eco1-layout eco1-place eco1-repair eco1-repair2 eco1-finish eco1

eco1-layout:
	$(MAKE) --no-print-directory eco1-place
	$(MAKE) --no-print-directory eco1-repair
	$(MAKE) --no-print-directory eco1-finish
	$(MAKE) --no-print-directory eco1-repair2

# Setup margins of the two repairs (eco/eco1_repair.tcl gives the reasons)
ECO1_FIRST_MARGIN  ?= 0.6
ECO1_SECOND_MARGIN ?= 0.1

# A second repair on the extraction of the finished ECO, scaled as sign-off
# scales it: cells of the worst paths sized up on the extracted wires (run
# 53: repair_timing on its estimate left -0.073 ns), then the finish again
eco1-repair2:
	test -f $(ECO1_RESULTS)/6_final.odb -a -f $(ECO1_RESULTS)/6_final.spef
	rm -rf $(ECO1_SPEF_DIR)_2
	mkdir -p $(ECO1_SPEF_DIR)_2
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(ECO1_RESULTS)/6_final.spef > $(ECO1_SPEF_DIR)_2/slow_1p08V_125C.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(ECO1_RESULTS)/6_final.spef > $(ECO1_SPEF_DIR)_2/fast_1p32V_m40C.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(ECO1_SPEF_DIR)_2/slow_1p08V_125C.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(ECO1_SPEF_DIR)_2/fast_1p32V_m40C.spef
	$(call eco1_repair,$(ECO1_SPEF_DIR)_2,$(ECO1_SECOND_MARGIN),1)
	$(MAKE) --no-print-directory eco1-finish

# Cone copy, sweep and placement on the release, then the held route and
# its rounds
eco1-place:
	test -f $(ECO1_RELEASE)/6_final.odb -a -f $(ECO1_RELEASE)/6_final.sdc
	test -f $(ECO1_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	rm -f $(ECO1_RESULTS)/6_*.odb $(ECO1_RESULTS)/6_*.def $(ECO1_RESULTS)/6_*.guide $(ECO1_RESULTS)/6_*.nets \
	      $(ECO1_RESULTS)/6_final.* $(ECO1_RESULTS)/6_1_*
	cp $(ECO1_RELEASE)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(ECO1_RELEASE)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	python3 eco/eco1_edits.py --frozen $(ECO1_FROZEN) --patched $(ECO1_RESULTS)/1_2_yosys.v \
	    --liberty $(ECO1_LIBS) --database $(ECO1_RELEASE)/6_final.v \
	    --out $(ECO1_RESULTS)/eco1_edits.tcl | tee $(ECO1_REPORTS)/eco1_edits.txt
	$(ECO1_RUN) ECO1_START_ODB=../base/6_final.odb ECO1_START_SDC=../base/6_final.sdc \
	    ECO1_EDITS=$(ECO1_RESULTS)/eco1_edits.tcl ECO1_HANDOFF=6_eco1_edit \
	    RUN_SCRIPT=$(CURDIR)/eco/eco1_layout.tcl RUN_LOG_NAME_STEM=6_eco1 run
	test -f $(ECO1_RESULTS)/6_eco1_edit.odb
	$(call eco1_route,6_eco1_edit,6_eco1_route.odb,6_eco1_drc.rpt,6_eco1_route,$(ECO1_ROUTE_ITERATIONS))
	$(call eco1_rounds,6_eco1_route.odb,6_eco1_drc.rpt,6_eco1_round)

# The routed ECO is reported once for its parasitics, scaled as sign-off
# scales them, and repaired on them
# $(1) holds the parasitics, $(2) is the setup margin in ns, and $(3) is 1
# for sizing on the extraction alone, 0 for repair_timing
define eco1_repair
	$(ECO1_RUN) ECO_SPEF_DIR=$(1) ECO1_SETUP_MARGIN=$(2) ECO1_SIZE_ONLY=$(3) ECO1_HANDOFF=6_eco_edit \
	    ECO1_RELEASE_V=$(ECO1_RELEASE)/6_final.v \
	    RUN_SCRIPT=$(CURDIR)/eco/eco1_repair.tcl \
	    RUN_LOG_NAME_STEM=6_eco run
	test -f $(ECO1_RESULTS)/6_eco_edit.odb
	$(call eco1_route,6_eco_edit,6_eco_route.odb,6_eco_drc.rpt,6_eco_route,$(ECO1_ROUTE_ITERATIONS))
	$(call eco1_rounds,6_eco_route.odb,6_eco_drc.rpt,6_eco_round)
endef

eco1-repair:
	test -f $(ECO1_RESULTS)/6_eco1_route.odb
	cp $(ECO1_RESULTS)/6_eco1_route.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_RUN) do-6_report
	rm -rf $(ECO1_SPEF_DIR)
	mkdir -p $(ECO1_SPEF_DIR)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(ECO1_RESULTS)/6_final.spef > $(ECO1_SPEF_DIR)/slow_1p08V_125C.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(ECO1_RESULTS)/6_final.spef > $(ECO1_SPEF_DIR)/fast_1p32V_m40C.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(ECO1_SPEF_DIR)/slow_1p08V_125C.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(ECO1_SPEF_DIR)/fast_1p32V_m40C.spef
	$(call eco1_repair,$(ECO1_SPEF_DIR),$(ECO1_FIRST_MARGIN),0)

# Fill, the joined route's checks, and the flow's report and GDS steps
eco1-finish:
	$(ECO1_RUN) RUN_SCRIPT=$(CURDIR)/flow/signoff_eco_fill.tcl RUN_LOG_NAME_STEM=6_eco_fill run
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	scripts/check_joined.sh $(ECO1_RESULTS)/6_1_fill.odb build/checks/joined/eco1
	$(ECO1_RUN) do-6_final.sdc do-6_report do-gds

# A further repair on the parasitics of the last sign-off run of the ECO,
# as make signoff-eco makes it for the release (ECO1_SIGNOFF_SPEF_DIR)
ECO1_SIGNOFF_SPEF_DIR ?= $(CURDIR)/build/signoff/aoede_mod_eco1/parasitics

.PHONY: eco1-signoff-repair
eco1-signoff-repair:
	test -f $(ECO1_SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef -a -f $(ECO1_SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef
	$(call eco1_repair,$(ECO1_SIGNOFF_SPEF_DIR),$(ECO1_SECOND_MARGIN),1)
	$(MAKE) --no-print-directory eco1-finish

# The project's own checks on the ECO's final database, in a checkout of
# their own (they write build/checks): the four-state run of the patched RTL
# and netlist, the scan shift of the release's chains, which the ECO keeps,
# the clocks, rules, compliance and abstract checks. Utilization before
# padding is read on the release's global placement, since the ECO keeps
# the outline and places no cell but its own.
.PHONY: eco1-own-checks
eco1-own-checks:
	test -f $(ECO1_RESULTS)/6_final.odb -a -f $(ECO1_RESULTS)/6_final.spef
	mkdir -p $(ECO1_REPORTS)
	cp $(WORK_HOME)/reports/ihp-sg13g2/aoede_mod/base/scan_chains.txt $(ECO1_REPORTS)/scan_chains.txt
	NETLIST=$(ECO1_RESULTS)/1_2_yosys.v FOUR_STATE_DESIGN=$(ECO1_DIR)/design.json \
	    $(MAKE) --no-print-directory own-checks RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_REPORTS) \
	    PLACED_GP_ODB=$(ECO1_RELEASE)/3_3_place_gp.odb

# Views of the ECO for the chip, written as make handoff writes them for the
# release, into build/handoff/eco1. The compliance report names the run
# given (RUN=N) and the last commit that changed the ECO's sources.
.PHONY: eco1-handoff
eco1-handoff:
	@test -n "$(RUN)" || { echo "HANDOFF FAIL: give the run number, make eco1-handoff RUN=N"; exit 1; }
	$(MAKE) --no-print-directory handoff RUN=$(RUN) FLOW_VARIANT=$(ECO1_VARIANT) \
	    HANDOFF_DIR=build/handoff/$(ECO1_VARIANT) \
	    COMPLIANCE_COMMIT=$$(git log -1 --format=%h -- eco rtl constraints flow design.json)

# From a clean checkout: the release, then the ECO on it
eco1:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory eco1-rtl
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco1-layout
