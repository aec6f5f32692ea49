# ============================================================================
# Makefile : model, bench and physical design of aoede_mod
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
MAC_LANES ?= 4

# Each lane count other than the chosen one builds in a variant of its own
FLOW_VARIANT := $(if $(filter 4,$(MAC_LANES)),base,lanes$(MAC_LANES))

WORK_HOME   := $(CURDIR)/build/flow
RESULTS_DIR := $(WORK_HOME)/results/ihp-sg13g2/aoede_mod/$(FLOW_VARIANT)
REPORTS_DIR := $(WORK_HOME)/reports/ihp-sg13g2/aoede_mod/$(FLOW_VARIANT)
LIBERTY     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)

# The flow reads the functional constraints. A build-only SDC with the two
# clocks stands in until constraints/func.sdc exists.
ifneq ($(wildcard constraints/func.sdc),)
SDC_FILE := $(CURDIR)/constraints/func.sdc
else
SDC_FILE := $(WORK_HOME)/clocks.sdc
endif

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(FLOW_VARIANT) SDC_FILE=$(SDC_FILE) \
       MAC_LANES=$(MAC_LANES) NUM_CORES=12

.PHONY: model bench bench-lanes synth floorplan place congestion cts grt route finish eco route-eco signoff-parasitics signoff-eco eco-open-nets-test clean ci

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef,$\
                $(SRAM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef,$\
                $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef,$\
                $(SRAM_LEF)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# Layout picture of a stage: reports/.../STAGE.png
define picture
	STAGE_ODB=$(RESULTS_DIR)/$(1).odb STAGE_DEF=$(REPORTS_DIR)/$(1).def \
	    openroad -no_init -exit flow/write_def.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd design=$(REPORTS_DIR)/$(1).def -rd lefs=$(subst $(eval) ,,$(PICTURE_LEFS)) \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd out=$(REPORTS_DIR)/$(1).png > $(REPORTS_DIR)/$(1).picture.log 2>&1
endef

# ----------------------------------------------------------------------------
# Model and bench
# ----------------------------------------------------------------------------
# The model checks its IFFT and regenerates the bench vectors, which must
# equal the committed ones. tests/cases/reset_paths holds the planted patch
# of the reset path check, which the model does not write.
model:
	python3 model/check_ifft.py
	rm -rf build/model/cases
	python3 model/gen_cases.py --out build/model/cases
	python3 model/gen_cases.py --lanes 8 --out build/model/cases back_to_back
	diff -r -x reset_paths build/model/cases tests/cases

bench:
	signoff run signoff/aoede_mod.toml --only design,bench --out build/signoff-bench

# The sign-off bench is built at the default lane count. This one is built at
# eight lanes with the kit's SRAM models and runs the cases of
# tests/cases/lanes8. BENCH_RTL points it at another copy of the RTL.
BENCH_LANES     := 8
BENCH_RTL       ?= rtl
BENCH_LANES_DIR ?= build/bench/lanes$(BENCH_LANES)
BENCH_TIMEOUT   ?= 1800
BENCH_SOURCES    = $(addprefix $(BENCH_RTL)/,$(notdir $(shell python3 -c \
                   'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
BENCH_LANES_RUNS = "+test=back_to_back +seed=7"

bench-lanes:
	rm -rf $(BENCH_LANES_DIR)
	mkdir -p $(BENCH_LANES_DIR)
	tests/unit/kit_models.sh
	nice verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps -DFUNCTIONAL -DBENCH_LANES -GMAC_LANES=$(BENCH_LANES) \
	    --top-module aoede_mod_tb --Mdir $(BENCH_LANES_DIR)/obj -o aoede_mod_tb \
	    build/sim/kit_models.sv $(BENCH_SOURCES) tb/aoede_mod_tb.sv \
	    > $(BENCH_LANES_DIR)/build.log 2>&1 || { tail -30 $(BENCH_LANES_DIR)/build.log; exit 1; }
	@status=0; run=0; \
	for plusargs in $(BENCH_LANES_RUNS); do \
	    run=$$((run + 1)); log=$(BENCH_LANES_DIR)/run$$run.log; \
	    echo "=== $$plusargs +period_ns=9.708"; \
	    nice timeout $(BENCH_TIMEOUT) $(BENCH_LANES_DIR)/obj/aoede_mod_tb $$plusargs +period_ns=9.708 \
	        > $$log 2>&1; code=$$?; \
	    grep -E "^(test|uc reset|BENCH|%Error)|Assertion|egress samples compared" $$log; \
	    if [ $$code -eq 124 ]; then echo "time-out after $(BENCH_TIMEOUT) s"; fi; \
	    if [ $$code -ne 0 ] || ! grep -q "^BENCH PASS" $$log \
	        || grep -qE "BENCH FAIL|Assertion failed|%Error" $$log; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "BENCH LANES FAIL: MAC_LANES $(BENCH_LANES), $(BENCH_RTL)"; exit 1; fi; \
	echo "BENCH LANES PASS: MAC_LANES $(BENCH_LANES), $(BENCH_RTL)"

# ----------------------------------------------------------------------------
# Physical design
# ----------------------------------------------------------------------------
$(WORK_HOME)/clocks.sdc:
	mkdir -p $(dir $@)
	printf '%s\n' \
	    'create_clock -name clk -period 9.708 [get_ports clk]' \
	    'create_clock -name uc_clk -period 30.517 [get_ports uc_clk]' \
	    'set_clock_groups -asynchronous -group clk -group uc_clk' > $@

synth: $(SDC_FILE)
	$(ORFS) synth
	python3 flow/cell_count.py $(REPORTS_DIR)/synth_stat.json $(LIBERTY) \
	    > $(REPORTS_DIR)/synth_cells.txt
	cat $(REPORTS_DIR)/synth_cells.txt

# Floorplan and placement restart from the stage before them, so that a
# changed hook script always takes effect.
floorplan: synth
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	cat $(REPORTS_DIR)/2_floorplan_outline.txt
	$(call picture,2_floorplan)

place: floorplan
	$(ORFS) clean_place
	$(ORFS) place
	$(call picture,3_place)

# Clock tree, global route, detailed route and finishing each restart from
# the saved database of the stage before them, so that a run is judged at
# global route before detailed routing starts.
cts:
	$(ORFS) clean_cts
	$(ORFS) cts
	cat $(REPORTS_DIR)/4_cts_summary.txt
	$(call picture,4_cts)

# The clock trunks are routed alone in a session of their own after the
# global route (flow/trunk_stage.tcl) and written back into 5_1_grt.odb.
# The detailed route holds them (flow/route_hold.tcl, route_join.tcl), and
# the joined route is checked before the fill reads it.
grt:
	$(ORFS) clean_route
	$(ORFS) grt
	sed -n '/Routing resources analysis/,/^Total/p' $(WORK_HOME)/logs/ihp-sg13g2/aoede_mod/$(FLOW_VARIANT)/5_1_grt.log \
	    > $(REPORTS_DIR)/5_1_grt_resources.txt
	cat $(REPORTS_DIR)/5_1_grt_resources.txt $(REPORTS_DIR)/5_1_grt_summary.txt
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/trunk_stage.tcl RUN_LOG_NAME_STEM=5_1_trunk run
	grep -h "FLW-1016" $(WORK_HOME)/logs/ihp-sg13g2/aoede_mod/$(FLOW_VARIANT)/5_1_trunk.log
	$(call picture,5_1_grt)

# Each held route runs in a session of its own: the flow's route, then the
# rounds of flow/route_rounds.tcl (nets of violations against held trunks
# and antenna repairs, each in rounds of its own) until a round finds
# nothing to route.
ROUTE_ROUNDS := 1 2 3 4 5 6
define route_rounds
	for round in $(ROUTE_ROUNDS); do \
	    rm -f $(REPORTS_DIR)/$(5).status; \
	    $(ORFS) ROUND_ODB=$(1) ROUND_SDC=$(2) ROUND_REPORT=$(3) ROUND_ANTENNAS=$(4) \
	        ROUND_STATUS=$(REPORTS_DIR)/$(5).status RUN_SCRIPT=$(CURDIR)/flow/route_rounds.tcl \
	        RUN_LOG_NAME_STEM=$(5)$$round run || exit 1; \
	    test -f $(REPORTS_DIR)/$(5).status || { echo "route round $$round wrote no status"; exit 1; }; \
	    echo "route round $$round: $$(cat $(REPORTS_DIR)/$(5).status)"; \
	    if [ "$$(cat $(REPORTS_DIR)/$(5).status)" = clean ]; then exit 0; fi; \
	done; \
	echo "route rounds: not clean after rounds $(ROUTE_ROUNDS)"; exit 1
endef

route:
	rm -f $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_3_fillcell.odb \
	      $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.sdc
	$(ORFS) $(RESULTS_DIR)/5_2_route.odb
	$(call route_rounds,5_2_route.odb,5_1_grt.sdc,$(REPORTS_DIR)/5_route_drc.rpt,1,5_2_round)
	scripts/check_joined.sh $(RESULTS_DIR)/5_2_route.odb build/checks/joined/route
	$(ORFS) route
	$(call picture,5_route)

finish:
	$(ORFS) clean_finish
	$(ORFS) finish
	$(call picture,6_final)

# The finishing step with the repair on extracted wires (flow/eco.tcl) in
# its density-fill hook, which make layout leaves out
eco:
	$(ORFS) clean_finish
	$(ORFS) finish POST_DENSITY_FILL_TCL=$(CURDIR)/flow/eco.tcl
	scripts/check_joined.sh $(RESULTS_DIR)/6_final.odb build/checks/joined/eco
	$(call picture,6_final)

# Repair of the routed block on the sign-off's own extraction of it
# (flow/signoff_eco.tcl), which routes only the nets that it touches; the
# report and GDS steps then make 6_final again. The parasitics check alone
# writes the same SPEF as a whole sign-off run, apart from its date line.
SIGNOFF_SPEF_DIR := $(CURDIR)/build/signoff-parasitics/parasitics
signoff-parasitics:
	signoff run signoff/aoede_mod.toml --only parasitics -j 12 --out build/signoff-parasitics

signoff-eco: signoff-parasitics
	$(ORFS) ECO_SPEF_DIR=$(SIGNOFF_SPEF_DIR) RUN_SCRIPT=$(CURDIR)/flow/signoff_eco.tcl \
	    RUN_LOG_NAME_STEM=6_eco run
	$(call route_rounds,6_eco_route.odb,6_final.sdc,$(REPORTS_DIR)/6_eco_drc.rpt,1,6_eco_round)
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/signoff_eco_fill.tcl RUN_LOG_NAME_STEM=6_eco_fill run
	scripts/check_joined.sh $(RESULTS_DIR)/6_1_fill.odb build/checks/joined/signoff_eco
	$(ORFS) do-6_final.sdc do-6_report do-gds
	$(call picture,6_final)

# The open-net guard of the repair stage must find one planted cut
eco-open-nets-test:
	mkdir -p build/checks/open_nets
	cd build/checks/open_nets && ODB=$(RESULTS_DIR)/6_final.odb \
	    openroad -no_init -exit -no_splash $(CURDIR)/flow/eco_open_nets_test.tcl

# Repair of the finished block on its own extraction, scaled as sign-off
# scales it (1.12 at the slow corner, 0.88 at the fast one): the flow's
# final extraction uses the same rules as sign-off's. The touched nets are
# routed again with the trunks held, the joined route is checked, and the
# report and GDS steps then make 6_final again.
ECO_SPEF_DIR := $(WORK_HOME)/eco_parasitics
route-eco:
	rm -rf $(ECO_SPEF_DIR)
	mkdir -p $(ECO_SPEF_DIR)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(RESULTS_DIR)/6_final.spef > $(ECO_SPEF_DIR)/slow_1p08V_125C.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(RESULTS_DIR)/6_final.spef > $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(ECO_SPEF_DIR)/slow_1p08V_125C.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
	$(ORFS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) RUN_SCRIPT=$(CURDIR)/flow/signoff_eco.tcl \
	    RUN_LOG_NAME_STEM=6_eco run
	$(call route_rounds,6_eco_route.odb,6_final.sdc,$(REPORTS_DIR)/6_eco_drc.rpt,1,6_eco_round)
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/signoff_eco_fill.tcl RUN_LOG_NAME_STEM=6_eco_fill run
	scripts/check_joined.sh $(RESULTS_DIR)/6_1_fill.odb build/checks/joined/route_eco
	$(ORFS) do-6_final.sdc do-6_report do-gds
	$(call picture,6_final)

# Trial global route of the placement, for the congestion map
congestion:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_congestion run

# Clock tree over the units and SRAM macros of a database after clock tree
# synthesis, as routed wires on a routed database and as driver-to-load lines
# before routing (make clock-picture CLOCK_PICTURE_ODB=$(RESULTS_DIR)/4_cts.odb RUN=24)
CLOCK_PICTURE_ODB ?= $(RESULTS_DIR)/6_final.odb
.PHONY: clock-picture
clock-picture:
	rm -f build/pictures/clock_tree.json build/pictures/clock_tree.png
	mkdir -p build/pictures
	openroad -threads 1 -python -exit -no_splash scripts/clock_picture.py --odb $(CLOCK_PICTURE_ODB) \
	    --geometry build/pictures/clock_tree.json
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/clock_picture_render.py \
	    -rd geometry=build/pictures/clock_tree.json -rd out=build/pictures/clock_tree.png \
	    -rd width=2000 $(if $(RUN),-rd label="run $(RUN)")

# Placed cells by unit over the SRAM macros, without the clock tree
# (make unit-picture UNIT_PICTURE_ODB=$(RESULTS_DIR)/6_final.odb RUN=34)
UNIT_PICTURE_ODB ?= $(RESULTS_DIR)/3_place.odb
.PHONY: unit-picture
unit-picture:
	rm -f build/pictures/place_units.json build/pictures/place_units.png
	mkdir -p build/pictures
	openroad -threads 1 -python -exit -no_splash scripts/clock_picture.py --cells-only --odb $(UNIT_PICTURE_ODB) \
	    --geometry build/pictures/place_units.json
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/clock_picture_render.py \
	    -rd geometry=build/pictures/place_units.json -rd out=build/pictures/place_units.png \
	    -rd width=2000 $(if $(RUN),-rd label="run $(RUN)")

clean:
	rm -rf $(WORK_HOME) build/model build/signoff-bench

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Each also runs its planted-fault case, which must fail
.PHONY: four-state reset-paths reset-paths-negative scan-shift clocks utilization rules compliance abstract own-checks check-negative

four-state:
	scripts/four_state.sh rtl netlist negative

# The chains are shifted on the final database

# Reset paths of the RTL: no clk flop is cleared asynchronously through
# uc_rst_n, every flop of a clock is cleared by the same reset ports, and no
# macro pin or macro clock gate enable sees an asynchronously cleared flop or
# a reset port. The planted copy (tests/cases/reset_paths/planted.patch puts
# back both faults) must fail both rules.
RESET_PATHS_DIR := build/checks/reset_paths
reset-paths:
	rm -rf $(RESET_PATHS_DIR)
	python3 scripts/check_reset_paths.py --design design.json --work $(RESET_PATHS_DIR) --macros 10

reset-paths-negative:
	rm -rf $(RESET_PATHS_DIR)_planted
	mkdir -p $(RESET_PATHS_DIR)_planted
	cp -r rtl $(RESET_PATHS_DIR)_planted/rtl
	patch -s -p1 -d $(RESET_PATHS_DIR)_planted < tests/cases/reset_paths/planted.patch
	! python3 scripts/check_reset_paths.py --design design.json --rtl $(RESET_PATHS_DIR)_planted/rtl \
	    --work $(RESET_PATHS_DIR)_planted/work --macros 10 > $(RESET_PATHS_DIR)_planted/check.log 2>&1
	grep -q "^reset_crossing FAIL" $(RESET_PATHS_DIR)_planted/check.log
	grep -q "^macro_reset FAIL" $(RESET_PATHS_DIR)_planted/check.log
	@echo "RESET PATHS NEGATIVE PASS: the planted RTL fails both rules"

scan-shift:
	scripts/scan_shift.sh --odb $(RESULTS_DIR)/6_final.odb --negative

# Clock insertion delay, skew, clock-pin slew and SRAM lead on the routed
# database with the flow's extraction scaled as sign-off scales it, one
# corner a session; the planted 5 pF on the root net must fail at the fast
# corner
CLOCK_CHECK = CHECK_ODB=$(RESULTS_DIR)/6_final.odb CHECK_SPEF=$(RESULTS_DIR)/6_final.spef \
              CHECK_SDC=constraints/func.sdc
CLOCK_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach m,$(CLOCK_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
TYP_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach m,$(CLOCK_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(foreach m,$(CLOCK_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

clocks:
	mkdir -p build/checks/clocks
	$(CLOCK_CHECK) CHECK_CORNER=slow CHECK_LIBS="$(SLOW_LIBS)" \
	    openroad -exit -no_init -no_splash scripts/check_clocks.tcl > build/checks/clocks/slow.log 2>&1; \
	    slow=$$?; grep -E "^(uc_clk|clk|sram) |^CLOCKS" build/checks/clocks/slow.log; \
	$(CLOCK_CHECK) CHECK_CORNER=typ CHECK_LIBS="$(TYP_LIBS)" \
	    openroad -exit -no_init -no_splash scripts/check_clocks.tcl > build/checks/clocks/typ.log 2>&1; \
	    typ=$$?; grep -E "^(uc_clk|clk|sram) |^CLOCKS" build/checks/clocks/typ.log; \
	$(CLOCK_CHECK) CHECK_CORNER=fast CHECK_LIBS="$(FAST_LIBS)" \
	    openroad -exit -no_init -no_splash scripts/check_clocks.tcl > build/checks/clocks/fast.log 2>&1; \
	    fast=$$?; grep -E "^(uc_clk|clk|sram) |^CLOCKS" build/checks/clocks/fast.log; \
	$(CLOCK_CHECK) CHECK_CORNER=fast CHECK_LIBS="$(FAST_LIBS)" CHECK_PLANT=1 \
	    openroad -exit -no_init -no_splash scripts/check_clocks.tcl > build/checks/clocks/planted.log 2>&1; \
	    planted=$$?; grep -E "^(uc_clk|clk|sram) |^CLOCKS" build/checks/clocks/planted.log; \
	    if [ $$planted -eq 0 ]; then echo "CLOCKS FAIL: the planted load was not caught"; exit 1; fi; \
	    grep -q "^clk .*insertion.*FAIL" build/checks/clocks/planted.log || { echo "CLOCKS FAIL: planted run failed for another reason"; exit 1; }; \
	    echo "planted load caught"; test $$slow -eq 0 -a $$typ -eq 0 -a $$fast -eq 0

# Utilization before padding and repair, read after global placement, with
# its planted faults
PLACED_GP_ODB ?= $(RESULTS_DIR)/3_3_place_gp.odb
utilization:
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(PLACED_GP_ODB) --flow flow
	tests/floorplan/check_floorplan_negative.sh $(PLACED_GP_ODB)

# Yield rules on the routed database: clock trunks, padding and reserved
# tracks, each with zero exceptions; the planted run must fail all three
rules:
	mkdir -p build/checks/rules
	openroad -python -exit -no_splash scripts/check_rules.py --odb $(RESULTS_DIR)/6_final.odb \
	    --report build/checks/rules/rules.txt; status=$$?; \
	openroad -python -exit -no_splash scripts/check_rules.py --odb $(RESULTS_DIR)/6_final.odb \
	    --report build/checks/rules/planted.txt --plant > build/checks/rules/planted.log 2>&1 \
	    && { echo "RULES FAIL: the planted faults were not caught"; exit 1; }; \
	for rule in trunk_rule trunk_layer padding reserved_track; do \
	    grep -q "^FAIL  $$rule " build/checks/rules/planted.txt \
	        || { echo "RULES FAIL: planted $$rule not caught"; exit 1; }; \
	done; \
	echo "planted faults caught"; exit $$status

# Yield-rule compliance of the routed database, each rule with zero
# exceptions; the planted trunk, padding and reserved-track faults must each
# add one exception to their rule
.PHONY: compliance abstract

compliance:
	mkdir -p build/checks/compliance
	openroad -threads 1 -python -exit -no_splash scripts/rule_compliance.py --odb $(RESULTS_DIR)/6_final.odb \
	    > build/checks/compliance/compliance.log 2>&1; status=$$?; \
	grep -E "^(PASS|OPEN|FAIL|COMPLIANCE|clock|padded|reserved|Metal5|pin-access)" build/checks/compliance/compliance.log; \
	tests/rules/rule_compliance_negative.sh $(RESULTS_DIR)/6_final.odb build/checks/compliance/negative || exit 1; \
	exit $$status

# Abstract LEF written from the routed database and held to it; the planted
# abstracts (a covered reserved track, a moved pin, TopMetal2, no Metal4
# obstruction, a short die) must each fail their item
ABSTRACT_CHECK = build/checks/abstract
abstract:
	mkdir -p $(ABSTRACT_CHECK)
	openroad -threads 1 -python -exit -no_splash scripts/write_abstract.py --odb $(RESULTS_DIR)/6_final.odb \
	    --lef $(ABSTRACT_CHECK)/aoede_mod.lef
	openroad -threads 1 -python -exit -no_splash scripts/check_abstract.py --lef $(ABSTRACT_CHECK)/aoede_mod.lef \
	    --odb $(RESULTS_DIR)/6_final.odb; status=$$?; \
	tests/abstract/check_abstract_negative.sh $(ABSTRACT_CHECK)/aoede_mod.lef $(RESULTS_DIR)/6_final.odb \
	    $(ABSTRACT_CHECK)/negative || exit 1; \
	exit $$status

# Every own check runs, and the target fails if any did. A check is open,
# not passed, when its misses all stand in signoff/pending with the figures
# just measured.
own-checks:
	@mkdir -p build/checks; failed=""; opened=""; \
	for check in four-state reset-paths scan-shift clocks utilization rules compliance abstract; do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check > build/checks/$$check.log 2>&1; status=$$?; \
	    cat build/checks/$$check.log; \
	    if [ $$status -ne 0 ]; then \
	        echo "=== $$check: FAIL"; failed="$$failed $$check"; \
	    elif grep -qE "^[A-Z]+ OPEN:" build/checks/$$check.log; then \
	        echo "=== $$check: open"; opened="$$opened $$check"; \
	    else echo "=== $$check: pass"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	if [ -n "$$opened" ]; then echo "own checks open:$$opened (listed in signoff/pending)"; exit 0; fi; \
	echo "own checks pass"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# make signoff rebuilds the level from the sources to GDS, runs the whole
# sign-off in both modes and records its figures, then runs the own checks
# and writes the hand-off views.
# The verdict of each part is printed; the target fails if any part failed.
.PHONY: layout signoff signoff-run handoff

layout:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory grt
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory route-eco

# The compliance report opens with the run and with the commit that the
# database was built from. RUN is given on the command line (make signoff
# RUN=24). COMPLIANCE_COMMIT is the last commit that changed the layout's
# sources, so that a commit of documents alone leaves the report, and the
# sign-off's rebuilt comparison with doc/rule_compliance.rst, unchanged.
RUN ?=
COMPLIANCE_COMMIT ?= $(shell git log -1 --format=%h -- rtl constraints flow design.json)

# A rebuild of unchanged layout sources makes the database of the committed
# report again, so the report keeps naming the run that first built it and
# the rebuilt comparison stays exact. New sources take the run given.
COMMITTED_RUN := $(shell sed -n 's/^Run \([0-9]*\), commit $(COMPLIANCE_COMMIT), .*/\1/p' doc/rule_compliance.rst)
COMPLIANCE_RUN = $(or $(COMMITTED_RUN),$(RUN))

# Views for the chip: the timing models are written one corner a session,
# since with several corners loaded the fast view takes the slow corner's
# clock-to-output. The abstract comes from scripts/write_abstract.py, not
# from the flow's generate_abstract, whose obstructions cover all of Metal5
# and bury the pins; it must pass its check before it is handed off.
# Sign-off picks the reference pins of the port delays afresh in each corner's
# session, so each mode is handed off one SDC a corner, with the pins of that
# corner written out, and held to the project SDC before the sums are taken.
HANDOFF_DIR     := build/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner).sdc))
HANDOFF_SDC_ODB ?= $(RESULTS_DIR)/6_final.odb
HANDOFF_SDC_RC  ?= $(RESULTS_DIR)/6_final.spef
HANDOFF_SDC_RUN  = HANDOFF_ODB=$(HANDOFF_SDC_ODB) HANDOFF_PARASITICS=$(HANDOFF_SDC_RC) FLOW_HOME=$(FLOW_HOME)
corner_libs      = case $(1) in slow) libs="$(SLOW_LIBS)";; typ) libs="$(TYP_LIBS)";; fast) libs="$(FAST_LIBS)";; esac
handoff:
	@test -n "$(RUN)" || { echo "HANDOFF FAIL: give the run number, make handoff RUN=N"; exit 1; }
	for corner in slow typ fast; do \
	    $(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	openroad -threads 1 -python -exit -no_splash scripts/write_abstract.py --odb $(RESULTS_DIR)/6_final.odb \
	    --lef $(HANDOFF_DIR)/aoede_mod.lef
	openroad -threads 1 -python -exit -no_splash scripts/check_abstract.py --lef $(HANDOFF_DIR)/aoede_mod.lef \
	    --odb $(RESULTS_DIR)/6_final.odb
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $(call corner_libs,$$corner); \
	    $(HANDOFF_SDC_RUN) HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_SDC=constraints/$$mode.sdc \
	        HANDOFF_OUT=$(HANDOFF_DIR)/$${mode}_$$corner.sdc \
	        openroad -threads 2 -exit -no_init -no_splash scripts/write_handoff_sdc.tcl || exit 1; \
	done; done
	mkdir -p build/checks/compliance
	openroad -threads 1 -python -exit -no_splash scripts/rule_compliance.py --odb $(RESULTS_DIR)/6_final.odb \
	    --run $(COMPLIANCE_RUN) --commit $(COMPLIANCE_COMMIT) --report $(HANDOFF_DIR)/rule_compliance.rst \
	    > build/checks/compliance/handoff.log 2>&1 || true
	test -f $(HANDOFF_DIR)/rule_compliance.rst || { echo "HANDOFF FAIL: no compliance report"; exit 1; }
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/aoede_mod.gds
	cp $(RESULTS_DIR)/aoede_mod_slow.lib $(RESULTS_DIR)/aoede_mod_typ.lib $(RESULTS_DIR)/aoede_mod_fast.lib $(HANDOFF_DIR)/
	cp $(RESULTS_DIR)/6_final.v $(HANDOFF_DIR)/aoede_mod.v
	cp $(RESULTS_DIR)/6_final.spef $(HANDOFF_DIR)/aoede_mod.spef
	$(MAKE) --no-print-directory handoff-sdc-check
	cd $(HANDOFF_DIR) && sha256sum aoede_mod.gds aoede_mod.lef aoede_mod_slow.lib aoede_mod_typ.lib \
	    aoede_mod_fast.lib aoede_mod.v aoede_mod.spef $(HANDOFF_SDCS) rule_compliance.rst > SHA256SUMS
	ls -l $(HANDOFF_DIR)

# Each hand-off SDC is read alone, with source and proc refused, and must
# give the timer exactly the constraints of the project SDC read through the
# sign-off helper on the same database and corner. The planted files (the
# project's func.sdc as it stands, and func_slow.sdc with the reference pin
# taken off the clk port delays) must both fail, each for its own reason.
HANDOFF_SDC_CHECK := build/checks/handoff_sdc
.PHONY: handoff-sdc-check
handoff-sdc-check:
	rm -rf $(HANDOFF_SDC_CHECK)
	mkdir -p $(HANDOFF_SDC_CHECK)/planted
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $(call corner_libs,$$corner); \
	    $(HANDOFF_SDC_RUN) HANDOFF_LIBS="$$libs" scripts/check_handoff_sdc.sh $$mode $$corner \
	        $(HANDOFF_DIR)/$${mode}_$$corner.sdc $(HANDOFF_SDC_CHECK) || status=1; \
	done; done; \
	cp constraints/func.sdc $(HANDOFF_SDC_CHECK)/planted/func_verbatim.sdc; \
	sed '0,/^set core_clock /s/^\(set core_clock .*\) -reference_pin \[get_pins {[^}]*}\]/\1/' \
	    $(HANDOFF_DIR)/func_slow.sdc > $(HANDOFF_SDC_CHECK)/planted/func_no_reference.sdc; \
	$(call corner_libs,slow); \
	for planted in verbatim no_reference; do \
	    $(HANDOFF_SDC_RUN) HANDOFF_LIBS="$$libs" scripts/check_handoff_sdc.sh func slow \
	        $(HANDOFF_SDC_CHECK)/planted/func_$$planted.sdc $(HANDOFF_SDC_CHECK) \
	        > $(HANDOFF_SDC_CHECK)/planted/$$planted.log 2>&1 \
	        && { echo "HANDOFF SDC FAIL: planted func_$$planted.sdc was not caught"; status=1; }; \
	    grep -E "^(fault|port delays|HANDOFF)" $(HANDOFF_SDC_CHECK)/planted/$$planted.log; \
	done; \
	grep -q "sdc.tcl is refused" $(HANDOFF_SDC_CHECK)/planted/verbatim.log \
	    || { echo "HANDOFF SDC FAIL: the verbatim copy failed for another reason"; status=1; }; \
	grep -q "read differs from the project read" $(HANDOFF_SDC_CHECK)/planted/no_reference.log \
	    || { echo "HANDOFF SDC FAIL: the file without a reference pin failed for another reason"; status=1; }; \
	test $$status -eq 0 && echo "HANDOFF SDC PASS: every file, planted files caught"

signoff-run:
	signoff run signoff/aoede_mod.toml -j 12 --record --out build/signoff/aoede_mod

# The sign-off's rebuilt check compares the abstract and the compliance
# report with their committed copies, so the hand-off views come first.
signoff:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory signoff-eco
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

check-negative:
	tests/placed/check_placed_negative.sh
