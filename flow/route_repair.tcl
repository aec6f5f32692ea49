# ============================================================================
# route_repair.tcl : timing repair on the extracted wires after routing
# ============================================================================

# Sourced in the detailed-routing session after its antenna rounds, so that
# the router routes only the nets that the repair changed. The routed
# repair of the finishing step (eco.tcl) ran in a new session, where the
# router took every net again and needed a whole route of about 45 minutes.
set spef $::env(RESULTS_DIR)/5_2_repair.spef

proc repair_slack {label} {
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold  [sta::worst_slack_scene [sta::find_scene fast] min]
    utl::info FLW 901 [format "%-22s setup slow %+.3f ns, hold fast %+.3f ns" $label [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
if {![info exists ::env(RCX_RULES)]} {
    utl::error FLW 902 "RCX_RULES is not set in the routing step."
}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
repair_slack "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
repair_slack "repaired"

source $::env(FLOW_DIR)/padding.tcl
detailed_placement
# Diodes of the antenna rounds can stand within one site of a padded cell,
# which the rule check reports (scripts/check_rules.py)
if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 903 "Placement check after the repair: $message"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_repair_drc.rpt -verbose 1
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_repair_drc.rpt -verbose 1
}
