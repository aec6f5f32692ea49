# ============================================================================
# eco1_repair.tcl : repair of the routed ECO on its extracted wires
# ============================================================================

# The steps and margins are those of flow/signoff_eco.tcl, run on the
# parasitics in ECO_SPEF_DIR. The copied cones come without synthesis
# buffers, and nets of 50 loads broke slew and capacitance (setup -5.6 ns in
# the ECO 1 trial). signoff_eco.tcl repairs them with the trunk cells
# dont_touch and stopped at the enable net of a gate copy (RSZ-3006), and
# with the incremental global route open it stopped again (RSZ-0074). So the
# design repair runs here with only the trunk nets dont_touch, the timing
# repair with the trunk cells dont_touch as in the flow, and the guides are
# made again by a whole global route, followed by the antenna repair of
# global_route_check.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/trunk_hold.tcl

set block [ord::get_db_block]

proc eco_slack {label} {
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold  [sta::worst_slack_scene [sta::find_scene fast] min]
    utl::info FLW 2051 [format "%-12s setup slow %+.3f ns, hold fast %+.3f ns" $label [expr {$setup * 1e9}] \
        [expr {$hold * 1e9}]]
}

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
    read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $file]
}
eco_slack "extracted"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

set trunks [trunk_nets $block]
foreach net $trunks {
    $net setDoNotTouch 1
}
utl::info FLW 2052 "Slew and capacitance violations on the extracted wires:\
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]."
est::set_parasitics_src placement
repair_design -slew_margin 5 -cap_margin 5
foreach net $trunks {
    $net setDoNotTouch 0
}

set kept_tree {}
foreach net $trunks {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept_tree $inst
        }
    }
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
eco_slack "repaired"
foreach inst $kept_tree {
    $inst setDoNotTouch 0
}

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
    utl::warn FLW 2053 "Placement check after the repair: $message"
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
set after [net_signatures $block]
set touched 0
set touched_trunks {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {$net in $trunks} {
        lappend touched_trunks $name
        continue
    }
    incr touched
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $touched_trunks] > 0} {
    utl::error FLW 2054 "The repair changed [llength $touched_trunks] clock trunk nets: [lrange $touched_trunks 0 9]"
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
utl::info FLW 2055 "Repair: $added cells added, wires removed on $touched nets."

source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route_setup.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_repair.rpt

# Only the new diodes are legalized
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}
repair_antennas -iterations 5 -ratio_margin 50
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_antennas.rpt
utl::info FLW 2056 "Antenna diodes added: [expr {[llength [$block getInsts]] - [dict size $placed]}]."

set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
trunk_hold
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
trunk_join
orfs_write_db $::env(RESULTS_DIR)/6_eco_route.odb
