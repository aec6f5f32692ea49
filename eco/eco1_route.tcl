# ============================================================================
# eco1_route.tcl : held route of the changed nets of ECO 1
# ============================================================================

# A scratch session read from the DEF of ECO1_ROUTE_IN (with its .odb and
# .guide beside it in the results folder). Every routed net is held: it
# becomes special, with its shapes and patches as special wires, so the
# router moves none of them. Held Metal4 and Metal5 shapes of a trunk also
# get obstructions out to the extra spacing of its rule, as in
# trunk_hold.tcl. A held signal net that leaves a pin to route no free via
# site is routed again as well. The router takes only the nets without
# wires, and their new wires are copied into the database of ECO1_ROUTE_IN,
# which is written as ECO1_ROUTE_OUT. Loaded from the .odb, such a session
# stopped the router, so the DEF is read here.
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

set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
        lappend routed $net
    }
}

# ----------------------------------------------------------------------------
# Access sites of the pins to route
# ----------------------------------------------------------------------------
# The router chooses pin access points from the cells alone and never looks
# at held wires. A new cell placed where a release wire crosses on Metal1 or
# Metal2 can then be left with every access point under a held shape, and
# the short that follows cannot be cleared by routing the new net again.
# Each Metal1 pin of a net to route gets its via sites (Metal2 tracks by
# Metal1 tracks, and the centre of each pin shape), and a site is blocked by
# a held shape within the layer's spacing of the via.
set site_bin   2000
set sites      {}
set site_pins  {}
set site_grid  [dict create]
set metal1     [$tech findLayer Metal1]
set metal2     [$tech findLayer Metal2]
lassign [[$block findTrackGrid $metal2] getGridPatternX 0] track_x0 track_x_count track_x_step
lassign [[$block findTrackGrid $metal1] getGridPatternY 0] track_y0 track_y_count track_y_step

# Via1 at a site: Metal1 enclosure, cut and Metal2 landing, each grown by
# the spacing of its layer less one unit
set access_reach [dict create Metal1 {284 324} Via1 {314 314} Metal2 {309 354}]

proc on_track {low high origin step} {
    set first [expr {$origin + int(ceil(($low - $origin) / double($step))) * $step}]
    set values {}
    for {set value $first} {$value <= $high} {incr value $step} {
        lappend values $value
    }
    return $values
}

foreach net $routed {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set pin_sites {}
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getName] ne "Metal1"} {
                continue
            }
            set x_low [expr {[$rect xMin] + 95}]
            set x_high [expr {[$rect xMax] - 95}]
            set y_low [expr {[$rect yMin] + 95}]
            set y_high [expr {[$rect yMax] - 95}]
            if {$x_low > $x_high || $y_low > $y_high} {
                continue
            }
            set xs [concat [on_track $x_low $x_high $track_x0 $track_x_step] [expr {([$rect xMin] + [$rect xMax]) / 2}]]
            set ys [concat [on_track $y_low $y_high $track_y0 $track_y_step] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
            foreach x [lsort -unique -integer $xs] {
                foreach y [lsort -unique -integer $ys] {
                    set index [llength $sites]
                    lappend sites [list [llength $site_pins] $x $y]
                    lappend pin_sites $index
                    dict lappend site_grid "[expr {$x / $site_bin}],[expr {$y / $site_bin}]" $index
                }
            }
        }
        if {[llength $pin_sites] > 0} {
            lappend site_pins [list $iterm $pin_sites]
        }
    }
}
set site_blockers [dict create]

# Held nets whose shape on LAYER in BOX blocks a site
proc block_sites {name layer box} {
    upvar #0 access_reach reach site_grid grid sites all site_bin bin site_blockers blockers
    if {![dict exists $reach $layer]} {
        return
    }
    lassign [dict get $reach $layer] reach_x reach_y
    lassign $box x_min y_min x_max y_max
    for {set bx [expr {($x_min - $reach_x) / $bin}]} {$bx <= ($x_max + $reach_x) / $bin} {incr bx} {
        for {set by [expr {($y_min - $reach_y) / $bin}]} {$by <= ($y_max + $reach_y) / $bin} {incr by} {
            if {![dict exists $grid "$bx,$by"]} {
                continue
            }
            foreach index [dict get $grid "$bx,$by"] {
                lassign [lindex $all $index] - x y
                if {$x_min < $x + $reach_x && $x_max > $x - $reach_x && $y_min < $y + $reach_y && $y_max > $y - $reach_y} {
                    dict set blockers $index $name 1
                }
            }
        }
    }
}

# Supply vias and Metal2 block sites too, and are never freed. The Metal1
# rails lie clear of every pin.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] in {Via1 Metal2}} {
                        block_sites [$net getName] [$layer getName] [list [expr {$x + [$box xMin]}] \
                            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] eq "Metal2"} {
                block_sites [$net getName] Metal2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
set held 0
set held_trunks 0
set shapes 0
set obstructions 0
set held_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set name [$net getName]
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
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL"} {
                        set via_box [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        block_sites $name [$layer getName] $via_box
                        if {$trunk} {
                            lappend boxes [list [$layer getName] {*}$via_box]
                        }
                    }
                }
            } else {
                set layer [$shape getTechLayer]
                odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                block_sites $name [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {$trunk} {
                    lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            incr shapes
        }
    }
    if {[dict exists $patches $name]} {
        foreach patch [dict get $patches $name] {
            lassign $patch layer_name x_min y_min x_max y_max
            odb::dbSBox_create $swire [$tech findLayer $layer_name] $x_min $y_min $x_max $y_max NONE
            block_sites $name $layer_name [list $x_min $y_min $x_max $y_max]
            if {$trunk} {
                lappend boxes $patch
            }
        }
    }

    # Spacing of the trunk rule around every held shape on its layers
    foreach box $boxes {
        set layer_name [lindex $box 0]
        if {[dict exists $extra $layer_name]} {
            trunk_obstruct $block [$tech findLayer $layer_name] $box [dict get $extra $layer_name]
            incr obstructions
        }
    }

    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    dict set held_nets $name $trunk
    incr held
    incr held_trunks $trunk
}

# ----------------------------------------------------------------------------
# Held nets freed for access
# ----------------------------------------------------------------------------
# A pin with a free site is left alone. For a pin without one, the site with
# the fewest blocking nets, all of them held signal nets that are not
# trunks, is chosen, and those nets are routed again with their guides.
# A pin that only a trunk or a supply blocks is reported, since no route can
# clear it.
set freed [dict create]
set closed 0
set stuck_pins {}
foreach entry $site_pins {
    lassign $entry iterm pin_sites
    set best {}
    set best_count -1
    foreach index $pin_sites {
        set nets {}
        if {[dict exists $site_blockers $index]} {
            set nets [dict keys [dict get $site_blockers $index]]
        }
        if {[llength $nets] == 0} {
            set best_count 0
            break
        }
        set fixed 0
        foreach blocker $nets {
            if {![dict exists $held_nets $blocker] || [dict get $held_nets $blocker]} {
                set fixed 1
            }
        }
        if {!$fixed && ($best_count < 0 || [llength $nets] < $best_count)} {
            set best $nets
            set best_count [llength $nets]
        }
    }
    if {$best_count == 0} {
        continue
    }
    incr closed
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best_count < 0} {
        lappend stuck_pins $pin
        continue
    }
    foreach blocker $best {
        dict lappend freed $blocker $pin
    }
}
dict for {name pins} $freed {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
    dict unset held_nets $name
    lappend routed $net
    incr held -1
    utl::info FLW 2113 "Freed $name for access to [join $pins {, }]."
}
utl::info FLW 2114 "[llength $site_pins] pins to route, [llength $sites] via sites, $closed pins without a\
    free site; [dict size $freed] held nets freed, [llength $stuck_pins] pins blocked by trunks or supplies."
if {[llength $stuck_pins] > 0} {
    utl::warn FLW 2115 "Pins blocked by trunks or supplies only: [lrange $stuck_pins 0 19]"
}

dict for {name trunk} $held_nets {
    foreach guide [[$block findNet $name] getGuides] {
        odb::dbGuide_destroy $guide
    }
}

set unguided {}
foreach net $routed {
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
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
# The route stops after ECO1_ROUTE_ITERATIONS, and the rounds free the nets
# of what is left and route them again. With the blocking nets held, the
# first route of ECO 1 on release 1.1 stopped at 1,075 violations; with them
# freed, at 108.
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
    if {[dict exists $freed $name] && [$copy getWire] ne "NULL"} {
        odb::dbWire_destroy [$copy getWire]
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
