# ============================================================================
# config.mk : ORFS settings for aoede_mod on ihp-sg13g2
# ============================================================================

FLOW_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export FLOW_DIR
REPO_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = aoede_mod
export DESIGN_NICKNAME = aoede_mod
export PLATFORM        = ihp-sg13g2

export MAC_LANES          ?= 4
export VERILOG_FILES      ?= $(REPO_ROOT)/rtl/aoede_pkg.sv \
                             $(filter-out %/aoede_pkg.sv,$(sort $(wildcard $(REPO_ROOT)/rtl/*.sv)))
export VERILOG_TOP_PARAMS  = MAC_LANES $(MAC_LANES)
export SDC_FILE           ?= $(REPO_ROOT)/constraints/func.sdc

export NUM_CORES = 12

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_1024x32_c2_bm_bist

STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(STDCELL_LIB)_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, which sets the clock
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC_AREA selects ABC's delay-oriented script, which met the clock where
# the default script did not.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 9708
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_GATE_MIN_BITS    = 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The flow's first outline from CORE_UTILIZATION is replaced in
# floorplan.tcl by one sized without the ABC buffers.
export REMOVE_ABC_BUFFERS  = 1
export CORE_UTILIZATION    = 56
# Cell area of the RTL freeze at 4f96402 (run 36), from which the outline is
# fixed. Later RTL changes are placed into that outline.
export FREEZE_CELL_AREA_UM2 = 1024395.7
export CORE_ASPECT_RATIO   = 0.6667
export CORE_MARGIN         = 10.08
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl

# Layer values of the estimates, fitted to the sign-off extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl

export PRE_PDN_TCL         = $(FLOW_DIR)/scan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/grid_rules.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The cells take about 40% of the area that the macros leave, and a target
# density of 0.5 keeps them close to their macros. The timing-driven placer
# stays off for the scan flow on this kit.
export PLACE_DENSITY                      = 0.50
export GPL_TIMING_DRIVEN                  = 0
export GPL_ROUTABILITY_DRIVEN             = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL               = $(FLOW_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL               = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL              = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN                 = 0.1

# The pins are placed by the floorplan, so the flow skips the placement step
# without pins, and the chains are stitched after global placement.
export POST_GLOBAL_PLACE_TCL              = $(FLOW_DIR)/scan_chains.tcl

# The report_checks in the stock metrics can run without end here, because
# scan_en reaches the clock gates ahead of the registers that the port
# budgets reference. Each stage hook prints its own slack instead.
export SKIP_REPORT_METRICS                = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The Liberty fanout limit of 8 binds the clock tree too. Timing repair runs
# in the hook, after the constraints are read again on the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 300
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export TIMING_SDC_FILE        = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 0.1
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_check.tcl
# The clock trunks, routed in their own session after the global route,
# are held through the detailed route and through each of its rounds
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/route_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_join.tcl

# The stock antenna repair after global routing has no ratio margin. The
# check hook repairs with one of 30%.
export SKIP_ANTENNA_REPAIR   = 1
# The antenna rounds after the detailed route run in sessions of their own
# (flow/route_rounds.tcl, make route): the trunks can be held only once in
# a router session.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Decap cells break the kit's M1.b rule, so only fill cells are placed.
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The repair on the extracted wires of the routed block (flow/eco.tcl) is
# left out of the finishing step. It has not finished a run end to end
# within a session, and its repairs are made before routing with wider
# margins instead (global_route_setup.tcl). make eco runs it on its own.
export ECO_FILL_CELLS        = $(FILL_CELLS)
