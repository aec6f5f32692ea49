# ============================================================================
# eco1_trunks.tcl : release wires back on trunks the rounds reroute
# ============================================================================

# A trunk that a round leaves unheld is routed by the detailed router with
# its wide rule, and on the ECO it came back across a pin of its neighbour
# in every round. Such a trunk, whose pins are those of the release, gets
# its release wire back, and the other nets of the last report lose their
# wires and are routed again with every trunk held. Run on ROUND_ODB with
# the release database and DEF in ECO1_RELEASE_ODB and ECO1_RELEASE_DEF;
# the router report in ROUND_REPORT is read and then written anew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_ODB) $::env(ROUND_SDC)
source $::env(FLOW_DIR)/trunk_hold.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set release_db [odb::dbDatabase_create]
odb::read_db $release_db $::env(ECO1_RELEASE_ODB)
set release [[$release_db getChip] getBlock]

proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$iterm getInst] getLocation]}]
}

# Patches of the release wire by layer and point, from the release DEF,
# since the Tcl interface cannot decode them
proc release_patches {def_file name} {
    set patches [dict create]
    set stream [open $def_file]
    set inside 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*- (\S+)} $line -> net_name]} {
            if {$inside} {
                break
            }
            set inside [expr {$net_name eq $name}]
            continue
        }
        if {$inside && [regexp {(?:NEW|ROUTED) (\S+)[^(]*\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                $line -> layer x y x_low y_low x_high y_high]} {
            dict lappend patches "$layer $x $y" [list $x_low $y_low $x_high $y_high]
        }
    }
    close $stream
    return $patches
}

# Path by path through the release wire, with junctions, vias, patches and
# rules found again by name in this database
proc copy_wire {source_net net patches} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin [$source_net getWire]
    $encoder begin $wire
    set rule [$net getNonDefaultRule]
    set ids [dict create]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode {
            0 - 1 {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set type [$decoder getWireType]
                set layer_rule NULL
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    set layer_rule [$rule getLayerRule $layer]
                }
                if {$opcode == 0} {
                    if {$layer_rule eq "NULL"} {
                        $encoder newPath $layer $type
                    } else {
                        $encoder newPath $layer $type $layer_rule
                    }
                } else {
                    set junction [dict get $ids [$decoder getJunctionValue]]
                    if {$layer_rule eq "NULL"} {
                        $encoder newPath $junction $type
                    } else {
                        $encoder newPath $junction $type $layer_rule
                    }
                }
            }
            4 {
                lassign [$decoder getPoint] x y
                set point "[$layer getName] $x $y"
                dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
            }
            5 {
                lassign [$decoder getPoint_ext] x y ext
                set point "[$layer getName] $x $y"
                dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
            }
            6 {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    utl::error FLW 2031 "Via [[$decoder getVia] getName] of [$net getName] is not in the database."
                }
                dict set ids [$decoder getJunctionId] [$encoder addVia $via]
            }
            7 {
                dict set ids [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            }
            8 {
                if {![dict exists $patches $point] || [llength [dict get $patches $point]] == 0} {
                    utl::error FLW 2036 "Patch of [$net getName] at $point is not in the release DEF."
                }
                set queue [dict get $patches $point]
                $encoder addRect {*}[lindex $queue 0]
                dict set patches $point [lrange $queue 1 end]
            }
            9 - 10 - 11 {
            }
            default {
                utl::error FLW 2032 "Wire of [$net getName]: opcode $opcode is not copied."
            }
        }
    }
    $encoder end
}

set report $::env(ROUND_REPORT)
set names {}
foreach marker [trunk_report_markers $report [$block getDbUnitsPerMicron]] {
    foreach name [lindex $marker 0] {
        if {$name ni $names} {
            lappend names $name
        }
    }
}

set restored {}
set cleared 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::trunk_rule} {
        set source [$release findNet $name]
        if {$source eq "NULL" || [$source getWire] eq "NULL" || [pins_of $source] ne [pins_of $net]} {
            utl::error FLW 2033 "Trunk $name has no release wire with the same pins."
        }
        copy_wire $source $net [release_patches $::env(ECO1_RELEASE_DEF) $name]
        lappend restored $net
        set left [odb::dbIntProperty_find $net trunk_left]
        if {$left ne "NULL"} {
            odb::dbProperty_destroy $left
        }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
foreach net $restored {
    if {[lindex [open_net_check $net] 0] > 1} {
        utl::error FLW 2035 "Trunk [$net getName] is open after the copy."
    }
}
utl::info FLW 2034 "[llength $restored] trunks have their release wires back, $cleared nets lost their wires."

file rename -force $report $report.previous
trunk_hold
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
trunk_join
utl::info FLW 2037 "Route with the release trunks: [trunk_report_violations $report] router violations."
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUND_ODB)
