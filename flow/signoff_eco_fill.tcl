# ============================================================================
# signoff_eco_fill.tcl : route checks and fill after the routed repair
# ============================================================================

# Run on 6_eco_route.odb once the rounds of route_rounds.tcl have found
# nothing more to route (make route-eco, make signoff-eco). The route must
# be clean; the block is then filled and written as 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_route.odb 6_final.sdc
source $::env(FLOW_DIR)/eco_open_nets.tcl

set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt

# ----------------------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------------------
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]

if {![file exists $drc_report]} {
    utl::error FLW 978 "Router report $drc_report not found."
}
set violations 0
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $stream

# Runs 22 and 23 passed design_is_routed with 51 nets open in pieces, so
# every net is traced from pin to pin instead.
set opens [open_nets $block $::env(REPORTS_DIR)/6_eco_open_nets.rpt]

utl::info FLW 977 "Route after the repair: $violations router violations, $antenna_nets antenna nets, $opens open nets."
if {$violations > 0 || $antenna_nets > 0 || $opens > 0} {
    utl::error FLW 975 "The route after the repair is not clean."
}

filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 973 "Placement check after the fill: $message"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
