# ============================================================================
# cts_repair.tcl : constraints on the built tree, timing repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists. The flow has dropped
# SDC_FILE by this stage and passes the path as TIMING_SDC_FILE.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)

source $::env(FLOW_DIR)/stage_report.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/clock_fanout.tcl

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# The SRAM clocks move last, on the arrivals that the balance left, because
# a balance after them delayed four SRAMs behind their read registers
# (run 17)
estimate_parasitics -placement
source $::env(FLOW_DIR)/sram_clocks.tcl

# ----------------------------------------------------------------------------
# Reset bypass for shift
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source $::env(FLOW_DIR)/reset_delay.tcl
global_connect

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/padding.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock trunk rule
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/clock_ndr.tcl

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_stage_report $::env(REPORTS_DIR)/4_cts_summary.txt

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
