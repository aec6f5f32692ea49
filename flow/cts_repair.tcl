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
# SRAM clocks
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/sram_clocks.tcl

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# The buffer insertion needs parasitics of the netlist as the SRAM clock
# moves left it
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl
estimate_parasitics -placement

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
