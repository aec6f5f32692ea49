# ============================================================================
# signoff_eco.tcl : repair of the routed block on the sign-off parasitics
# ============================================================================

# Run on 6_final.odb after a sign-off run, with the parasitics that the
# sign-off extracted for each corner (ECO_SPEF_DIR). The nets that the
# repair changes lose their wires, and the router takes those alone while
# the clock trunks are held. The routed result is written as 6_eco_route.odb;
# the rounds of route_rounds.tcl route what that route left (violations
# against held trunks, antennas) in sessions of their own, and
# signoff_eco_fill.tcl checks the route, fills and writes 6_1_fill.odb, from
# which the flow's report and GDS steps make the final database and GDS
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set spef_dir $::env(ECO_SPEF_DIR)

proc eco_slack {label} {
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold  [sta::worst_slack_scene [sta::find_scene fast] min]
    utl::info FLW 971 [format "%-12s setup slow %+.3f ns, hold fast %+.3f ns" $label [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}

# Connections, place and master of every signal net, to find the nets that
# the repair and the legalization touch
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set_propagated_clock [all_clocks]
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    set path [file join $spef_dir $file]
    if {![file exists $path]} {
        utl::error FLW 972 "Sign-off parasitics $path not found."
    }
    read_spef -corner $corner $path
}
eco_slack "sign-off"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers

# The buffers on the clock trunks keep their masters and places through
# the repair, so that the held trunk wires still meet their pins. Clock
# gates are left free: with their GATE pin dont_touch, the design repair
# stopped on a slew violation of a gate's enable net (run 40, RSZ-3006).
# The repair does not size cells of the clock network, and the check after
# it stops the stage if a trunk net's pins changed.
source $::env(FLOW_DIR)/trunk_hold.tcl
set kept_tree {}
foreach net [trunk_nets $block] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm GATE] ne "NULL"} {
            continue
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept_tree $inst
        }
    }
}
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route_setup.tcl
global_route -start_incremental

# Without a source of its own the resizer gave the nets that it changed pin
# load only and left a split net its whole extracted wire, and read +0.083 ns
# where sign-off read -0.218 ns (run 27). The design repair's buffers are
# estimated from the placement and the timing repair's changes from the
# incremental global route; nets left alone keep the extracted values.
#
# Buffers over the fanout limit are copied first, and the drivers of nets
# that break the slew limit on the extracted wires are sized up, both on
# the extracted values (extracted_repair.tcl, run 43).
#
# The design repair runs only where the extracted wires break a slew or
# capacitance limit. It counts antenna diodes as fanout, which sign-off
# does not, and in run 29 it split two nets with nine diodes each into
# buffers whose new nets broke the capacitance limit.
source $::env(FLOW_DIR)/extracted_repair.tcl
data_fanout $block

set design_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 978 "Slew and capacitance violations on the extracted wires: $design_violations."
if {$design_violations > 0} {
    slew_upsize $block
    est::set_parasitics_src placement
    repair_design -slew_margin 5 -cap_margin 5
}
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
eco_slack "repaired"

# Only new and resized cells may move in the legalization, so that fewer
# nets lose their wires (35 in run 23, 83 in run 22). The cells that the
# repair left as they were are locked around the legalization and set back
# to placed after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 973 "Placement check after the repair: $message"
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
# The clock trunks keep their wires and are held while the router runs
# (trunk_hold.tcl), as in the flow's routing step. A trunk net whose pins the
# repair changed cannot be held, so the stage stops on one.
#
# A net that arrives open is routed again. In run 25 the nets of three
# antenna diodes that had moved after their route reached this stage open.
source $::env(FLOW_DIR)/eco_open_nets.tcl
foreach inst $kept_tree {
    $inst setDoNotTouch 0
}
set after [net_signatures $block]
set touched 0
set touched_trunks {}
set arrived_open 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::trunk_rule} {
        if {$changed} {
            lappend touched_trunks $name
        }
        continue
    }
    if {$changed} {
        incr touched
    } elseif {[$net getITermCount] + [$net getBTermCount] >= 2 && [lindex [open_net_check $net] 0] > 1} {
        incr arrived_open
    } else {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $touched_trunks] > 0} {
    utl::error FLW 979 "The repair changed the pins of [llength $touched_trunks] clock trunk nets: [lrange $touched_trunks 0 9]"
}
utl::info FLW 974 "Wires removed on $touched touched nets and $arrived_open open nets."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_signoff_eco.rpt

set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
trunk_hold
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
trunk_join
orfs_write_db $::env(RESULTS_DIR)/6_eco_route.odb
