# ============================================================================
# route_join.tcl : diodes off padded cells, then the trunks joined again
# ============================================================================

# The diode route of route_padding.tcl still runs with the trunks held, so
# the trunks are joined only after it. The violations that the route leaves
# against held trunks and the antenna rounds are routed in sessions of
# their own (route_rounds.tcl), and the joined database is then checked
# outside the session (make route).
source $::env(FLOW_DIR)/route_padding.tcl
if {[route_padding_diodes] > 0} {
    detailed_route {*}$::all_args
}
trunk_join
