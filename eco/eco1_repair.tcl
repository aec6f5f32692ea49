# ============================================================================
# eco1_repair.tcl : repair of the routed ECO on its extracted wires
# ============================================================================

# The steps are those of flow/signoff_eco.tcl, run on the parasitics in
# ECO_SPEF_DIR. The copied cones come without synthesis buffers, and nets of
# 50 loads broke slew and capacitance (setup -5.6 ns in the ECO 1 trial), so
# the design repair always runs, with only the trunk nets dont_touch; the
# timing repair runs with the trunk cells dont_touch, as in the flow. The
# design repair runs before the incremental global route opens, since inside
# one the resizer stopped (RSZ-0074), and the guides are made again by a
# whole global route at the end.
#
# The timing repair reads the placement's estimate on the nets it changes.
# On it the first routed ECO read +0.069 ns after the repair, and sign-off
# -0.602 ns. On that final database the estimate read drm_build_wdata[43]
# at -0.24 ns where sign-off read -0.60 ns; the global route's estimate read
# +0.10 ns, with the clock tree's wires too short, so it was not taken. On
# the routed ECO of run 52 the worst path read -2.643 ns on the estimate
# and -3.252 ns extracted, so the first repair's setup margin is 0.6 ns
# (ECO1_SETUP_MARGIN). After it the estimate read +0.601 ns and the
# extraction of the rerouted nets -0.083 ns, so a second repair follows on
# the new extraction (ECO1_SIZE_ONLY, below) with a margin of 0.1 ns.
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
# The timing repair runs inside an incremental global route: outside one,
# its first resize stopped with a segmentation fault in the global
# router's callback (run 52). Inside one, rebuffering and buffer removal
# stopped with RSZ-0074 (a net of the ECO's own buffers whose global route
# reached 1 of its 6 pins), also with the guides cleared and every net
# routed again, so the setup repair sizes, swaps pins and clones gates, and
# inserts or removes no buffer. As in the flow's routed repair
# (flow/signoff_eco.tcl), the nets that it changes are estimated from the
# incremental route and the others keep their extracted values. With the
# guides cleared, the held route then found 24 nets without guides, so the
# guides of the held routes stay.
#
# The second repair (ECO1_SIZE_ONLY) reads the extraction alone. On run 53
# the estimate of the incremental route read the worst path +0.203 ns where
# the extraction read -0.083 ns, so repair_timing left it alone. Instead the
# worst path of the slow corner is sized up one cell at a time: each cell
# on it that has a larger size in the kit is tried, the one that raises the
# path's slack most is kept, and the rest go back, until the worst slack
# reaches the margin. Of the cells that raise the path, one that the ECO
# added or has already resized goes first (release_masters below). Nets
# keep their extracted wires; only pin loads and drive strengths change.
proc upsized {master} {
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {[regexp "^${base}_(\[0-9\]+)\$" $name -> other] && $other > $size
                && ($best eq "" || $other < $best_size)} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

# With a Liberty file per corner a name gives one cell of each; the first
# serves, since replace_cell swaps the master
proc one_lib_cell {name} {
    return [lindex [get_lib_cells $name] 0]
}

# Masters of the release's cells, from its final netlist. A cell that the
# ECO added or has already resized has every net rerouted in the
# sign-off's count, so sizing it again adds none; a release cell as the
# release left it adds each of its nets (run 58 before this repair: 2,832
# nets rerouted against the goal of 2,850).
proc release_masters {netlist} {
    set masters [dict create]
    set stream [open $netlist]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(sg13g2_\S+)\s+\\?(\S+)\s+\(} $line -> master name]} {
            dict set masters $name $master
        }
    }
    close $stream
    if {[dict size $masters] == 0} {
        utl::error FLW 2060 "No cells read from the release netlist $netlist."
    }
    return $masters
}

proc counted {inst} {
    set name [string map {\\ ""} [$inst getName]]
    return [expr {![dict exists $::release_cells $name]
                  || [dict get $::release_cells $name] ne [[$inst getMaster] getName]}]
}

proc path_slack {endpoint} {
    set ends [find_timing_paths -to $endpoint -path_delay max -corner slow]
    return [[lindex $ends 0] slack]
}

proc size_worst_paths {margin} {
    set block [ord::get_db_block]
    set sized 0
    for {set step 0} {$step < 200} {incr step} {
        set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
        set slack [$worst slack]
        if {$slack >= $margin * 1e-9} {
            break
        }
        set endpoint [[$worst path] pin]
        set candidates {}
        foreach pin [[$worst path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} $master]
                    || [$inst getName] in $candidates} {
                continue
            }
            if {[upsized $master] ne ""} {
                lappend candidates [$inst getName]
            }
        }
        # The best of the counted cells if it raises the path, else the
        # best of all
        set best ""
        set best_slack $slack
        set best_counted ""
        set best_counted_slack $slack
        foreach name $candidates {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            replace_cell [get_cells $name] [one_lib_cell [upsized $master]]
            set trial [path_slack $endpoint]
            if {$trial > $best_slack} {
                set best $name
                set best_slack $trial
            }
            replace_cell [get_cells $name] [one_lib_cell $master]
            if {[counted $inst] && $trial > $best_counted_slack} {
                set best_counted $name
                set best_counted_slack $trial
            }
        }
        if {$best_counted ne ""} {
            set best $best_counted
            set best_slack $best_counted_slack
        }
        if {$best eq ""} {
            utl::warn FLW 2057 [format "No size-up raises the path to %s (%+.3f ns)." \
                [get_full_name $endpoint] [expr {$slack * 1e9}]]
            break
        }
        set inst [$block findInst $best]
        set master [[$inst getMaster] getName]
        replace_cell [get_cells $best] [one_lib_cell [upsized $master]]
        incr sized
        utl::info FLW 2058 [format "%s %s to %s: path to %s %+.3f ns" $best $master [upsized_name $inst] \
            [get_full_name $endpoint] [expr {$best_slack * 1e9}]]
    }
    return $sized
}

proc upsized_name {inst} {
    return [[$inst getMaster] getName]
}

if {[info exists ::env(ECO1_SIZE_ONLY)] && $::env(ECO1_SIZE_ONLY)} {
    set release_netlist [expr {[info exists ::env(ECO1_RELEASE_V)] ? $::env(ECO1_RELEASE_V)
                               : [file join [file dirname $::env(RESULTS_DIR)] base 6_final.v]}]
    set ::release_cells [release_masters $release_netlist]
    utl::info FLW 2061 "[dict size $::release_cells] cells read from the release netlist $release_netlist."
    set sized [size_worst_paths $::env(ECO1_SETUP_MARGIN)]
    utl::info FLW 2059 "Extracted sizing: $sized cells sized up."
} else {
    source $::env(FASTROUTE_TCL)
    source $::env(FLOW_DIR)/global_route_setup.tcl
    global_route -start_incremental
    est::set_parasitics_src detailed_routing
    repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05
}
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
if {!([info exists ::env(ECO1_SIZE_ONLY)] && $::env(ECO1_SIZE_ONLY))} {
    global_route -end_incremental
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

# ----------------------------------------------------------------------------
# Hand-off to the held route
# ----------------------------------------------------------------------------
# eco1_route.tcl routes the nets without wires in a session of its own, and
# the rounds repair the antennas on the routed wires
set stem $::env(RESULTS_DIR)/$::env(ECO1_HANDOFF)
orfs_write_db $stem.odb
write_def $stem.def
write_guides $stem.guide
