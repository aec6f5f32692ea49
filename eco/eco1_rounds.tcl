# ============================================================================
# eco1_rounds.tcl : nets to route again after a held route of ECO 1
# ============================================================================

# A session on a routed database of the ECO (ROUND_ODB, with the router
# report ROUND_REPORT of its last route). Each net of a violation in that
# report, except a clock trunk or a special net, loses its wire, and so does
# each net of that route that is left open. In a round with neither, the
# antenna violations are repaired and the nets of the new diodes lose their
# wires. The database then goes to eco1_route.tcl as ECO1_HANDOFF, and
# ROUND_STATUS receives "routed" with the counts, or "clean" when there was
# nothing to route. A trunk keeps its release wire in every round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_ODB) 6_final.sdc
source $::env(FLOW_DIR)/trunk_hold.tcl
source $::env(FLOW_DIR)/route_padding.tcl

set block  [ord::get_db_block]
set report $::env(ROUND_REPORT)
set status $::env(ROUND_STATUS)
file delete -force $status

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

proc is_trunk {net} {
    set rule [$net getNonDefaultRule]
    return [expr {$rule ne "NULL" && [$rule getName] eq $::trunk_rule}]
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------
set violations [trunk_report_violations $report]
set cleared 0
set cleared_names [dict create]
set stuck 0
foreach marker [trunk_report_markers $report [$block getDbUnitsPerMicron]] {
    set free 0
    foreach name [lindex $marker 0] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [is_trunk $net]} {
            continue
        }
        incr free
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set cleared_names $name 1
            incr cleared
        }
    }
    if {$free == 0} {
        incr stuck
        utl::warn FLW 2121 "Violation of held nets only: [lindex $marker 0] at [lindex $marker 1]"
    }
}
if {$stuck > 0} {
    utl::error FLW 2122 "$stuck violations lie between held nets, which no round can route again."
}

# Partners of the last round
# A long net routed again with its partner held tends to move the violation
# to another held neighbour, and back in the next round (ECO 1 after the
# repair on release 1.1: three fanout nets of 7 to 9 loads, each with two
# neighbours in turn). A net that had a violation in the last round as well
# takes the partners of that round with it, so that all of them are free
# in one route.
set last_report $report.last
set partners [dict create]
if {[file exists $last_report]} {
    foreach marker [trunk_report_markers $last_report [$block getDbUnitsPerMicron]] {
        foreach name [lindex $marker 0] {
            foreach other [lindex $marker 0] {
                if {$other ne $name} {
                    dict set partners $name $other 1
                }
            }
        }
    }
}
set repeated 0
foreach name [dict keys $cleared_names] {
    if {![dict exists $partners $name]} {
        continue
    }
    foreach other [dict keys [dict get $partners $name]] {
        set net [$block findNet $other]
        if {$net eq "NULL" || [$net isSpecial] || [is_trunk $net] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        dict set cleared_names $other 1
        incr cleared
        incr repeated
    }
}
if {$repeated > 0} {
    utl::info FLW 2126 "$repeated partners of the last round routed again with nets that repeat a violation."
}
file copy -force $report $last_report

# ----------------------------------------------------------------------------
# Open nets of the last route
# ----------------------------------------------------------------------------
set open 0
set routed_list $::env(RESULTS_DIR)/[file rootname $::env(ROUND_ODB)].nets
if {![file exists $routed_list]} {
    utl::error FLW 2123 "List of routed nets $routed_list not found."
}
set stream [open $routed_list]
set routed_names [split [string trim [read $stream]] "\n"]
close $stream
foreach name $routed_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $cleared_names $name]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr open
        continue
    }
    lassign [open_net_check $net] groups floating
    if {$groups > 1 || $floating > 0} {
        odb::dbWire_destroy [$net getWire]
        incr open
    }
}

set antennas [check_antennas]
utl::info FLW 2124 "Round on $::env(ROUND_ODB): $violations router violations ($cleared nets to route again),\
    $open open nets of the last route, $antennas antenna nets."

if {$violations == 0 && $open == 0 && $antennas == 0} {
    set stream [open $status w]
    puts $stream "clean"
    close $stream
    exit
}

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------
# Only in a round with nothing else to route, so that the check reads
# finished wires. Every placed cell is locked, so that only the diodes are
# placed, and the nets whose pins changed lose their wires. Their guides
# are made again by an incremental global route, in which each such net is
# marked by connecting one of its diodes again.
set repaired 0
set diode_nets 0
if {$cleared == 0 && $open == 0 && $antennas > 0} {
    set before [net_signatures $block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    route_padding_diodes
    set repaired $antennas

    set changed {}
    dict for {name pins} [net_signatures $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[is_trunk $net]} {
                utl::error FLW 2125 "The antenna repair changed trunk $name."
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend changed $net
        }
    }
    set diode_nets [llength $changed]

    source $::env(FASTROUTE_TCL)
    source $::env(FLOW_DIR)/global_route_setup.tcl
    global_route -start_incremental
    foreach net $changed {
        foreach iterm [$net getITerms] {
            if {[string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_antennas.rpt
}

set stem $::env(RESULTS_DIR)/$::env(ECO1_HANDOFF)
orfs_write_db $stem.odb
write_def $stem.def
write_guides $stem.guide

set stream [open $status w]
puts $stream "routed $cleared nets of $violations violations, $open open nets,\
    $repaired antenna nets repaired with $diode_nets nets to route"
close $stream
