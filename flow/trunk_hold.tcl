# ============================================================================
# trunk_hold.tcl : clock trunks held fixed while other nets route
# ============================================================================

# The detailed router has no layer range per net, and a later router
# session reads double-width wires back at the default width. Once the
# trunks are routed (trunk_route.tcl), each routing step holds them: the
# wire is detached from its net and kept in the block, the net becomes
# special with its shapes as special wires, and the net's guides are set
# aside. The router applies a net's wider spacing only to shapes that it
# may move, so each held Metal4 and Metal5 shape also gets a routing
# obstruction that reaches out by the rule's extra spacing. The join puts
# the same wire back on its net, so width, rule and topology are unchanged.

source $::env(FLOW_DIR)/eco_open_nets.tcl

set ::trunk_rule   clock_trunk
set ::trunk_layers {Metal4 Metal5}

proc trunk_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::trunk_rule} {
            lappend nets $net
        }
    }
    return $nets
}

# Extra spacing of the rule over the layer's own, in database units
proc trunk_extra_spacing {block layer} {
    set rule [$block findNonDefaultRule $::trunk_rule]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        utl::error FLW 1001 "Rule $::trunk_rule has no entry for [$layer getName]."
    }
    return [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
}

# Violations listed in a router report
proc trunk_report_violations {report} {
    if {![file exists $report]} {
        utl::error FLW 1002 "Router report $report not found."
    }
    set count 0
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

# Pin-access catalog of the block and its masters, cleared so that the
# router computes every access point again. With the catalog of the trunk
# pass kept and the ITerms of the held nets left regular, the router
# finished and then stopped with a segmentation fault in
# dbITerm::setAccessPoint while writing its result back. Both changes
# together cured it, and neither was tried alone.
proc trunk_clear_access_points {block} {
    set patterns 0
    set masters [dict create]
    foreach inst [$block getInsts] {
        set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index < $patterns} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }

    # The masters' access points are gone now, so the list is read only here
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

# Patches of the trunk wires (the router's RECT shapes, mostly minimum-area
# fills at via stacks), by net. The path iterator skips them and the Tcl
# interface cannot decode them, so they are read back from a DEF of the
# block. Held without them, a signal wire was routed 0.17 um from a Metal2
# patch, which only the kit's DRC showed.
proc trunk_patches {block nets} {
    set names [dict create]
    foreach net $nets {
        dict set names [$net getName] {}
    }
    set stream [file tempfile def_file trunk_hold.def]
    close $stream
    write_def $def_file
    set stream [open $def_file]
    set in_nets 0
    set name ""
    set seen 0
    set unread 0
    while {[gets $stream line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> net_name]} {
            set name [expr {[dict exists $names $net_name] ? $net_name : ""}]
            if {$name ne ""} {
                incr seen
            }
            continue
        }
        if {$name eq "" || ![string match "* RECT *" $line]} {
            continue
        }
        if {![regexp {(?:NEW|ROUTED) (\S+)[^(]*\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                $line -> layer x y x_low y_low x_high y_high]} {
            incr unread
            continue
        }
        dict lappend names $name [list $layer [expr {$x + $x_low}] [expr {$y + $y_low}] \
            [expr {$x + $x_high}] [expr {$y + $y_high}]]
    }
    close $stream
    file delete $def_file
    if {$seen != [llength $nets] || $unread > 0} {
        utl::error FLW 1019 "Trunk patches: $seen of [llength $nets] nets found in the DEF,\
            $unread RECT lines not read."
    }
    return $names
}

# Routing obstruction around a held shape {layer x_min y_min x_max y_max},
# marked for the join
proc trunk_obstruct {block layer shape margin} {
    lassign $shape - x_min y_min x_max y_max
    set obstruction [odb::dbObstruction_create $block $layer \
        [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
        [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
    odb::dbIntProperty_create $obstruction trunk_hold 1
}

# Nets and boxes of the violations in a router report, in database units
proc trunk_report_markers {report dbu} {
    set markers {}
    set nets {}
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            set nets [regexp -all -inline {net:(\S+)} $sources]
            set nets [lmap {- name} $nets {set name}]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            lappend markers [list $nets $box]
        }
    }
    close $stream
    return $markers
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
proc trunk_hold {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    trunk_clear_access_points $block
    set nets [trunk_nets $block]
    set patches [trunk_patches $block $nets]
    set ::trunk_held_guides {}

    set extra {}
    foreach name $::trunk_layers {
        set layer [$tech findLayer $name]
        dict set extra $name [trunk_extra_spacing $block $layer]
    }

    set held 0
    set left 0
    set shapes 0
    set obstructions 0
    set patch_count 0
    foreach net $nets {
        if {[$net isSpecial]} {
            utl::error FLW 1003 "Trunk net [$net getName] is special already."
        }
        set wire [$net getWire]
        if {$wire eq "NULL" && [odb::dbIntProperty_find $net trunk_left] ne "NULL"} {
            # Left by the trunk pass to this route, not held
            incr left
            continue
        }
        if {$wire eq "NULL"} {
            utl::error FLW 1004 "Trunk net [$net getName] has no wire to hold."
        }

        set swire [odb::dbSWire_create $net FIXED]
        set iterator [odb::dbWirePathItr]
        set path     [odb::dbWirePath]
        set pshape   [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $pshape]} {
                set shape [$pshape cget -shape]
                set boxes {}
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL"} {
                            lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                } else {
                    set layer [$shape getTechLayer]
                    odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                    lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                incr shapes

                # Spacing of the rule around every held shape on its layers
                foreach box $boxes {
                    set name [lindex $box 0]
                    if {![dict exists $extra $name]} {
                        continue
                    }
                    trunk_obstruct $block [$tech findLayer $name] $box [dict get $extra $name]
                    incr obstructions
                }
            }
        }

        foreach patch [dict get $patches [$net getName]] {
            lassign $patch name x_min y_min x_max y_max
            set layer [$tech findLayer $name]
            odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max NONE
            incr patch_count
            if {[dict exists $extra $name]} {
                trunk_obstruct $block $layer $patch [dict get $extra $name]
                incr obstructions
            }
        }

        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
        lappend ::trunk_held_guides $net $guides

        # The wire stays in the block, off its net, until the join
        $wire detach
        odb::dbIntProperty_create $net trunk_wire [$wire getId]
        $net setSpecial
        foreach iterm [$net getITerms] {
            $iterm setSpecial
        }
        incr held
    }
    utl::info FLW 1005 "Held $held trunk nets, $shapes shapes and $patch_count patches,\
        $obstructions spacing obstructions; $left trunk nets left to this route."
    return $held
}

# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------
# Wires, special nets and obstructions are marked in the database, so a
# held database can be joined in a later session. The guides come back
# only in the session that held them.
proc trunk_join {} {
    set block [ord::get_db_block]

    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[odb::dbIntProperty_find $obstruction trunk_hold] ne "NULL"} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }

    set joined 0
    foreach net [trunk_nets $block] {
        set property [odb::dbIntProperty_find $net trunk_wire]
        if {$property eq "NULL"} {
            continue
        }
        set wire [odb::dbWire_getWire $block [$property getValue]]
        odb::dbProperty_destroy $property
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        if {[$net getWire] ne "NULL"} {
            utl::error FLW 1006 "Held trunk net [$net getName] got a wire of its own."
        }
        $wire attach $net
        incr joined
    }

    if {![info exists ::trunk_held_guides]} {
        set ::trunk_held_guides {}
    }
    foreach {net guides} $::trunk_held_guides {
        foreach item $guides {
            lassign $item layer via_layer x_min y_min x_max y_max congested to_term
            set guide [odb::dbGuide_create $net $layer $via_layer \
                [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
            $guide setIsConnectedToTerm $to_term
        }
    }
    utl::info FLW 1007 "Joined $joined trunk nets, $removed spacing obstructions removed."
    set ::trunk_held_guides {}
    return $joined
}

# ----------------------------------------------------------------------------
# Checked route
# ----------------------------------------------------------------------------
# The router report must be given (-output_drc). The trunks are joined
# again before the checks, also when the route stops with an error.
proc trunk_detailed_route {args} {
    set index [lsearch -exact $args -output_drc]
    if {$index < 0} {
        utl::error FLW 1008 "trunk_detailed_route needs -output_drc."
    }
    set report [lindex $args [expr {$index + 1}]]
    file delete -force $report

    trunk_hold
    set failed [catch {detailed_route {*}$args} message]
    trunk_join
    if {$failed} {
        utl::error FLW 1009 "Detailed route with the trunks held stopped: $message"
    }

    set violations [trunk_report_violations $report]
    set block [ord::get_db_block]
    set opens 0
    foreach net [trunk_nets $block] {
        if {[lindex [open_net_check $net] 0] > 1} {
            incr opens
        }
    }
    utl::info FLW 1010 "Route with the trunks held: $violations router violations, $opens open trunk nets."
    return [list $violations $opens]
}

# ----------------------------------------------------------------------------
# Violations against held trunks
# ----------------------------------------------------------------------------
# A held trunk is fixed, so the router cannot clear a short between it and a
# neighbouring pin's net (run 39: a trunk's Metal2 step and a signal net
# beside a clock gate, three shorts left after 64 iterations). On a joined
# database, every net of a violation in the router report loses its wire,
# and the trunks among them are marked as left to the next route. Holding
# the trunks a second time in one session stopped the router (run 39,
# DRT-0053), so that route runs in a session of its own
# (route_rounds.tcl). Returns the number of nets whose wires were taken off.
proc trunk_violation_nets {report} {
    set block [ord::get_db_block]
    if {[llength [lsearch -all -inline -exact [lmap net [trunk_nets $block] {$net isSpecial}] 1]] > 0} {
        utl::error FLW 1023 "trunk_violation_nets needs a joined database."
    }
    set names {}
    foreach marker [trunk_report_markers $report [$block getDbUnitsPerMicron]] {
        foreach name [lindex $marker 0] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    set cleared 0
    set trunks 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::trunk_rule} {
            if {[odb::dbIntProperty_find $net trunk_left] eq "NULL"} {
                odb::dbIntProperty_create $net trunk_left 1
            }
            incr trunks
        }
    }
    if {[llength $names] > 0} {
        utl::warn FLW 1022 "[trunk_report_violations $report] router violations: wires of $cleared of\
            [llength $names] nets taken off, $trunks of them trunks left unheld."
    }
    return $cleared
}

# Trunks of a joined database that are open or have floating pieces lose
# their wires and are left to the next route unheld (run 40: a trunk left
# open by a round).
proc trunk_open_nets {} {
    set block [ord::get_db_block]
    set names {}
    foreach net [trunk_nets $block] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            set open 1
        } else {
            lassign [open_net_check $net] groups floating
            set open [expr {$groups > 1 || $floating > 0}]
        }
        if {!$open} {
            continue
        }
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {[odb::dbIntProperty_find $net trunk_left] eq "NULL"} {
            odb::dbIntProperty_create $net trunk_left 1
        }
        lappend names [$net getName]
    }
    if {[llength $names] > 0} {
        utl::warn FLW 1024 "[llength $names] open trunk nets left unheld to this route: [lrange $names 0 9]"
    }
    return [llength $names]
}
