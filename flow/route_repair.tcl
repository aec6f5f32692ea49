# ============================================================================
# route_repair.tcl : timing repair on the extracted wires after routing
# ============================================================================

# Sourced in the detailed-routing session after its antenna rounds, so that
# the router routes only the nets that the repair changed. The routed
# repair of the finishing step (eco.tcl) ran in a new session, where the
# router took every net again and needed a whole route of about 45 minutes.
proc repair_slack {label} {
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold  [sta::worst_slack_scene [sta::find_scene fast] min]
    utl::info FLW 901 [format "%-22s setup slow %+.3f ns, hold fast %+.3f ns" $label [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The wires are extracted with the kit's rules that sign-off reads, not with
# the platform's RCX_RULES, with which the flow read setup +0.014 ns on
# run 17 where sign-off read -0.483 ns. The kit's rules are nominal only, and sign-off takes the
# capacitance times 1.12 at the slow corner and times 0.88 at the fast one,
# so the extracted wires are scaled the same way for each corner.
set rcx_rules [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
if {![file exists $rcx_rules]} {
    utl::error FLW 902 "Extraction rules $rcx_rules not found."
}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_2_repair_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/5_2_repair_fast.spef
# The global route stays the estimate for the nets that the repair changes,
# which otherwise got no wire at all (EST-0027, run 20)
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair_$corner.spef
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
