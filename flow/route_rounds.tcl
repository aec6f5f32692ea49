# ============================================================================
# route_rounds.tcl : one more held route of a routed database
# ============================================================================

# A session of its own on a joined, routed database (ROUND_ODB in the
# results folder, with ROUND_SDC). Holding the trunks a second time in one
# router session stopped the router (run 39, DRT-0053), so the violations
# that a held route leaves against held trunks and the antenna rounds are
# each routed here, one held route a session, until a round finds nothing
# to do:
#   - every net of a violation in the last router report (ROUND_REPORT)
#     loses its wire, and a trunk among them is left unheld, as is every
#     open trunk;
#   - the other trunks are held;
#   - with ROUND_ANTENNAS = 1, and only in a round with no net to route
#     again, antenna violations are repaired and the new diodes moved out
#     of the padding of clock gates and pin-dense cells;
#   - the router routes what is open and writes a new report in
#     ROUND_REPORT, and the trunks are joined again.
# ROUND_STATUS receives "clean" when there was nothing to route, else
# "routed" with the counts. make stops the rounds on "clean".
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_ODB) $::env(ROUND_SDC)

source $::env(FLOW_DIR)/trunk_hold.tcl
source $::env(FLOW_DIR)/route_padding.tcl

set block  [ord::get_db_block]
set report $::env(ROUND_REPORT)
set status $::env(ROUND_STATUS)
file delete -force $status

set violations [trunk_report_violations $report]
set cleared    [trunk_violation_nets $report]
set open       [trunk_open_nets]
set antennas   [check_antennas]
utl::info FLW 1030 "Round on $::env(ROUND_ODB): $violations router violations in the last report,\
    $open open trunk nets, $antennas antenna nets."

if {$violations == 0 && $open == 0 && $antennas == 0} {
    set stream [open $status w]
    puts $stream "clean"
    close $stream
    exit
}

# A round with nets to route again repairs no antenna. The repair gave a
# trunk whose wire had been taken off a wire of its global route, which
# was then held and left the trunk open (run 40). The repair skips special
# nets, so the trunks are held before it and get no diode that their held
# wire would miss.
file rename -force $report $report.previous
trunk_hold
set repaired 0
if {$cleared == 0 && $open == 0 && $antennas > 0} {
    if {!$::env(ROUND_ANTENNAS)} {
        utl::error FLW 1031 "$antennas antenna nets, and this round may not repair them."
    }
    repair_antennas
    route_padding_diodes
    set repaired $antennas
}
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
trunk_join

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUND_ODB)
set stream [open $status w]
puts $stream "routed $cleared nets of $violations violations, $open open trunks, $repaired of $antennas antenna nets repaired, new report [trunk_report_violations $report]"
close $stream
