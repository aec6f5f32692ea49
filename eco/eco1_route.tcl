# ============================================================================
# eco1_route.tcl : held route of the changed nets of ECO 1
# ============================================================================

# A scratch session read from the DEF of ECO1_ROUTE_IN (with its .odb and
# .guide beside it in the results folder). Every routed net is held: it
# becomes special, with its shapes and patches as special wires, so the
# router moves none of them. Held Metal4 and Metal5 shapes of a trunk also
# get obstructions out to the extra spacing of its rule, as in
# trunk_hold.tcl. The router takes only the nets without wires, and their
# new wires are copied into the database of ECO1_ROUTE_IN, which is written
# as ECO1_ROUTE_OUT. Loaded from the .odb, such a session stopped the
# router, so the DEF is read here.
source $::env(FLOW_DIR)/trunk_hold.tcl

set stem   $::env(RESULTS_DIR)/$::env(ECO1_ROUTE_IN)
set report $::env(ECO1_ROUTE_REPORT)
foreach suffix {odb def guide} {
    if {![file exists $stem.$suffix]} {
        utl::error FLW 2101 "Route input $stem.$suffix not found."
    }
}
file delete -force $report

proc stamp {label} {
    utl::info FLW 2102 [format "%-24s %s" $label [clock format [clock seconds] -format %H:%M:%S -gmt 1]]
}

stamp start
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $stem.def
read_guides $stem.guide

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Patches of the routed nets, by net, from a DEF's NETS section. With
# relative set, each is kept as written, with its point and its box about
# that point, for the copy; else as an absolute box for the hold.
proc net_patches {def_file names relative} {
    set patches [dict create]
    set stream [open $def_file]
    set in_nets 0
    set name ""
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
            set name [expr {$names eq "" || [dict exists $names $net_name] ? $net_name : ""}]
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
        if {$relative} {
            dict lappend patches $name [list $x $y $x_low $y_low $x_high $y_high]
        } else {
            dict lappend patches $name [list $layer [expr {$x + $x_low}] [expr {$y + $y_low}] \
                [expr {$x + $x_high}] [expr {$y + $y_high}]]
        }
    }
    close $stream
    if {$unread > 0} {
        utl::error FLW 2103 "$unread RECT lines of $def_file not read."
    }
    return $patches
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
stamp hold
set patches [net_patches $stem.def "" 0]

set extra [dict create]
if {[$block findNonDefaultRule $::trunk_rule] ne "NULL"} {
    foreach name $::trunk_layers {
        dict set extra $name [trunk_extra_spacing $block [$tech findLayer $name]]
    }
}

set held 0
set held_trunks 0
set shapes 0
set obstructions 0
set routed {}
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] >= 2} {
            lappend routed $net
            if {[llength [$net getGuides]] == 0} {
                lappend unguided [$net getName]
            }
        }
        continue
    }
    set rule  [$net getNonDefaultRule]
    set trunk [expr {$rule ne "NULL" && [$rule getName] eq $::trunk_rule}]

    set swire [odb::dbSWire_create $net FIXED]
    set boxes {}
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set pshape   [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
                if {$trunk} {
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL"} {
                            lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                }
            } else {
                set layer [$shape getTechLayer]
                odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                if {$trunk} {
                    lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            incr shapes
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch name x_min y_min x_max y_max
            odb::dbSBox_create $swire [$tech findLayer $name] $x_min $y_min $x_max $y_max NONE
            if {$trunk} {
                lappend boxes $patch
            }
        }
    }

    # Spacing of the trunk rule around every held shape on its layers
    foreach box $boxes {
        set name [lindex $box 0]
        if {[dict exists $extra $name]} {
            trunk_obstruct $block [$tech findLayer $name] $box [dict get $extra $name]
            incr obstructions
        }
    }

    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
    incr held_trunks $trunk
}
utl::info FLW 2104 "Held $held nets ($held_trunks trunks), $shapes shapes, $obstructions trunk spacing\
    obstructions; [llength $routed] nets to route."
if {[llength $unguided] > 0} {
    utl::error FLW 2105 "[llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}

set names [dict create]
foreach net $routed {
    dict set names [$net getName] 1
}
set stream [open $::env(RESULTS_DIR)/[file rootname $::env(ECO1_ROUTE_OUT)].nets w]
puts $stream [join [lsort [dict keys $names]] "\n"]
close $stream

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The held wires leave some new pins no legal access, and the router then
# spends its iterations on shorts that it cannot clear (ECO 1 on release
# 1.0: 2,154 violations after the first iteration, still 1,035 after the
# twelfth, at over a minute each). The route stops after
# ECO1_ROUTE_ITERATIONS, and the rounds free the nets of what is left,
# neighbours included, and route them again.
stamp route
if {[llength $routed] > 0} {
    detailed_route -output_drc $report -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS) -verbose 1
} else {
    close [open $report w]
}

# ----------------------------------------------------------------------------
# Copy into the ECO's database
# ----------------------------------------------------------------------------
stamp copy
set scratch_def [file tempfile scratch_file eco1_route.def]
close $scratch_def
write_def $scratch_file
set new_patches [net_patches $scratch_file $names 1]
file delete $scratch_file

set target_db [odb::dbDatabase_create]
odb::read_db $target_db $stem.odb
set target      [[$target_db getChip] getBlock]
set target_tech [$target_db getTech]

# A via that the router made here is made again in the target from its
# boxes
proc target_via {target target_tech via} {
    set copy [$target findVia [$via getName]]
    if {$copy ne "NULL"} {
        return $copy
    }
    set copy [odb::dbVia_create $target [$via getName]]
    foreach box [$via getBoxes] {
        set layer [$target_tech findLayer [[$box getTechLayer] getName]]
        odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $copy
}

# Path by path, with junctions, vias, patches and rules found again by name
# in the target
proc copy_wire {source_net net patches target target_tech} {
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
                set layer [$target_tech findLayer [[$decoder getLayer] getName]]
                set type [$decoder getWireType]
                set layer_rule NULL
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    if {$rule ne "NULL"} {
                        set layer_rule [$rule getLayerRule $layer]
                    }
                }
                if {$opcode == 0} {
                    set start $layer
                } else {
                    set start [dict get $ids [$decoder getJunctionValue]]
                }
                if {$layer_rule eq "NULL"} {
                    $encoder newPath $start $type
                } else {
                    $encoder newPath $start $type $layer_rule
                }
            }
            4 {
                lassign [$decoder getPoint] x y
                dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
            }
            5 {
                lassign [$decoder getPoint_ext] x y ext
                dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
            }
            6 {
                set via [target_via $target $target_tech [$decoder getVia]]
                dict set ids [$decoder getJunctionId] [$encoder addVia $via]
            }
            7 {
                set via [$target_tech findVia [[$decoder getTechVia] getName]]
                dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
            }
            8 {
                # The DEF lists the patches in the order of the wire
                lassign [lindex $patches 0] patch_x patch_y x_low y_low x_high y_high
                if {[llength $patches] == 0 || $patch_x != $x || $patch_y != $y} {
                    utl::error FLW 2106 "Patch of [$net getName] at $x $y is not next in the scratch DEF."
                }
                $encoder addRect $x_low $y_low $x_high $y_high
                set patches [lrange $patches 1 end]
            }
            9 - 10 - 11 {
            }
            default {
                utl::error FLW 2107 "Wire of [$net getName]: opcode $opcode is not copied."
            }
        }
    }
    $encoder end
    if {[llength $patches] > 0} {
        utl::error FLW 2112 "[llength $patches] patches of [$net getName] were not copied."
    }
}

set copied 0
set unrouted {}
foreach net $routed {
    set name [$net getName]
    set copy [$target findNet $name]
    if {$copy eq "NULL" || [$copy isSpecial]} {
        utl::error FLW 2108 "Net $name is not a signal net of the target."
    }
    if {[$copy getWire] ne "NULL"} {
        utl::error FLW 2109 "Net $name has a wire in the target already."
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set net_patches {}
    if {[dict exists $new_patches $name]} {
        set net_patches [dict get $new_patches $name]
    }
    copy_wire $net $copy $net_patches $target $target_tech
    incr copied
}
utl::info FLW 2110 "Wires of $copied nets copied, [llength $unrouted] left unrouted: [lrange $unrouted 0 9]"

odb::write_db $target_db $::env(RESULTS_DIR)/$::env(ECO1_ROUTE_OUT)
utl::info FLW 2111 "Route: [trunk_report_violations $report] router violations."
stamp written
