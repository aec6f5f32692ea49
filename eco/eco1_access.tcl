# ============================================================================
# eco1_access.tcl : new cells of ECO 1 moved off the held wires
# ============================================================================

# The held route (eco/eco1_route.tcl) keeps every release wire whose net
# the ECO does not change, and a held signal net that covers every via site
# of a new cell's Metal1 pin is routed again (run 53: 363 pins, 278 held
# nets, each a net rerouted in the sign-off's count). Here, after the
# placement and its legalization, a new cell with a pin site under a held
# shape, or that lies under a held Metal1 wire, moves to the nearest free
# place in its own row or a row of the same orientation up to
# ECO1_ACCESS_ROWS rows away (6), up to ECO1_ACCESS_SITES sites to either
# side (30), where no site of its pins is covered and no held Metal1 wire
# lies over it. A cell with no such place stays where it is, and the held
# route frees the nets of a pin that has no free site.
#
# Every site of a pin must be free (ECO1_ACCESS_ALL = 1), since the router
# picks its access points from the cell alone: with one free site per pin
# (ECO1_ACCESS_ALL = 0, run 57), the held route freed 32 held nets instead
# of 278, but its first round found 180 Metal2 shorts between new and held
# nets, 96 of them at moved cells, and each held net of a violation is
# routed again too.
#
# The via sites and their reach are those of eco/eco1_route.tcl: Metal2
# tracks by Metal1 tracks within each Metal1 pin shape less 95 nm, and its
# centre; a held shape blocks a site within the spacing of its layer of
# the Via1 there.
#
# eco1_access_moves NEW HELD PADDED takes the new cells (dbInst), the held
# nets (dbNet, with wires) and the names of the padded masters, moves
# cells, and returns {cells_blocked cells_moved cells_left max_move_dbu}.

proc eco1_access_bins {box reach_x reach_y} {
    lassign $box x_min y_min x_max y_max
    set bin $::eco1_access(bin)
    set keys {}
    for {set bx [expr {($x_min - $reach_x) / $bin}]} {$bx <= ($x_max + $reach_x) / $bin} {incr bx} {
        for {set by [expr {($y_min - $reach_y) / $bin}]} {$by <= ($y_max + $reach_y) / $bin} {incr by} {
            lappend keys "$bx,$by"
        }
    }
    return $keys
}

# A held shape on LAYER, stored in the bins that its reach touches, if any
# of them lies near a new cell
proc eco1_access_shape {layer box} {
    upvar #0 eco1_access state eco1_access_near near eco1_access_held held
    if {![dict exists $state(reach) $layer]} {
        return
    }
    lassign [dict get $state(reach) $layer] reach_x reach_y
    lassign $box x_min y_min x_max y_max
    set tile $state(tile)
    set bin $state(bin)
    for {set tx [expr {($x_min - $reach_x) / $tile}]} {$tx <= ($x_max + $reach_x) / $tile} {incr tx} {
        for {set ty [expr {($y_min - $reach_y) / $tile}]} {$ty <= ($y_max + $reach_y) / $tile} {incr ty} {
            if {![dict exists $near "$tx,$ty"]} {
                continue
            }
            set low_x  [expr {max($x_min - $reach_x, $tx * $tile)}]
            set high_x [expr {min($x_max + $reach_x, ($tx + 1) * $tile - 1)}]
            set low_y  [expr {max($y_min - $reach_y, $ty * $tile)}]
            set high_y [expr {min($y_max + $reach_y, ($ty + 1) * $tile - 1)}]
            for {set bx [expr {$low_x / $bin}]} {$bx <= $high_x / $bin} {incr bx} {
                for {set by [expr {$low_y / $bin}]} {$by <= $high_y / $bin} {incr by} {
                    dict lappend held "$bx,$by" [list $layer $x_min $y_min $x_max $y_max]
                }
            }
        }
    }
}

# Via sites of the Metal1 pins of INST on nets to route, relative to its
# location: a list of pins, each a list of {dx dy}
proc eco1_access_sites {inst} {
    upvar #0 eco1_access state
    lassign [$inst getLocation] x0 y0
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set sites {}
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getName] ne "Metal1"} {
                continue
            }
            set x_low  [expr {[$rect xMin] + 95}]
            set x_high [expr {[$rect xMax] - 95}]
            set y_low  [expr {[$rect yMin] + 95}]
            set y_high [expr {[$rect yMax] - 95}]
            if {$x_low > $x_high || $y_low > $y_high} {
                continue
            }
            set xs [list [expr {([$rect xMin] + [$rect xMax]) / 2}]]
            set x [expr {$state(x0) + int(ceil(($x_low - $state(x0)) / double($state(xstep)))) * $state(xstep)}]
            for {} {$x <= $x_high} {incr x $state(xstep)} {
                lappend xs $x
            }
            set ys [list [expr {([$rect yMin] + [$rect yMax]) / 2}]]
            set y [expr {$state(y0) + int(ceil(($y_low - $state(y0)) / double($state(ystep)))) * $state(ystep)}]
            for {} {$y <= $y_high} {incr y $state(ystep)} {
                lappend ys $y
            }
            foreach x [lsort -unique -integer $xs] {
                foreach y [lsort -unique -integer $ys] {
                    lappend sites [list [expr {$x - $x0}] [expr {$y - $y0}]]
                }
            }
        }
        if {[llength $sites] > 0} {
            lappend pins $sites
        }
    }
    return $pins
}

# 1 if the site at X Y is within reach of no held shape
proc eco1_access_free {x y} {
    upvar #0 eco1_access state eco1_access_held held
    set key "[expr {$x / $state(bin)}],[expr {$y / $state(bin)}]"
    if {![dict exists $held $key]} {
        return 1
    }
    foreach shape [dict get $held $key] {
        lassign $shape layer x_min y_min x_max y_max
        lassign [dict get $state(reach) $layer] reach_x reach_y
        if {$x_min < $x + $reach_x && $x_max > $x - $reach_x && $y_min < $y + $reach_y && $y_max > $y - $reach_y} {
            return 0
        }
    }
    return 1
}

# 1 if a cell of the master's size at X Y, with the pins' sites PINS,
# has a free site on every pin and no held Metal1 wire over it
proc eco1_access_clear {pins x y width height} {
    upvar #0 eco1_access state eco1_access_held held
    foreach sites $pins {
        set free 0
        foreach site $sites {
            lassign $site dx dy
            if {[eco1_access_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                incr free
            } elseif {$state(all)} {
                return 0
            }
        }
        if {$free == 0} {
            return 0
        }
    }
    set x_max [expr {$x + $width}]
    set y_max [expr {$y + $height}]
    foreach key [eco1_access_bins [list $x $y $x_max $y_max] 0 0] {
        if {![dict exists $held $key]} {
            continue
        }
        foreach shape [dict get $held $key] {
            lassign $shape layer s_x_min s_y_min s_x_max s_y_max
            if {$layer eq "Metal1" && $s_x_min < $x_max && $s_x_max > $x && $s_y_min < $y_max && $s_y_max > $y} {
                return 0
            }
        }
    }
    return 1
}

# Sites of row ROW from FIRST to LAST (indices) held by no cell
proc eco1_access_room {row first last} {
    upvar #0 eco1_access_used used
    for {set site $first} {$site <= $last} {incr site} {
        if {[dict exists $used "$row,$site"]} {
            return 0
        }
    }
    return 1
}

proc eco1_access_mark {row first last value} {
    upvar #0 eco1_access_used used
    for {set site $first} {$site <= $last} {incr site} {
        if {$value} {
            dict set used "$row,$site" 1
        } else {
            dict unset used "$row,$site"
        }
    }
}

proc eco1_access_moves {new held_nets padded} {
    global eco1_access eco1_access_near eco1_access_held eco1_access_used
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set rows_away [expr {[info exists ::env(ECO1_ACCESS_ROWS)] ? $::env(ECO1_ACCESS_ROWS) : 6}]
    set sites_away [expr {[info exists ::env(ECO1_ACCESS_SITES)] ? $::env(ECO1_ACCESS_SITES) : 30}]

    array unset eco1_access
    set eco1_access(all)   [expr {[info exists ::env(ECO1_ACCESS_ALL)] ? $::env(ECO1_ACCESS_ALL) : 1}]
    set eco1_access(bin)   2000
    set eco1_access(tile)  10000
    set eco1_access(reach) [dict create Metal1 {284 324} Via1 {314 314} Metal2 {309 354}]
    lassign [[$block findTrackGrid [$tech findLayer Metal2]] getGridPatternX 0] \
        eco1_access(x0) - eco1_access(xstep)
    lassign [[$block findTrackGrid [$tech findLayer Metal1]] getGridPatternY 0] \
        eco1_access(y0) - eco1_access(ystep)

    # Rows, by their origin's y
    set rows [dict create]
    set row_list {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] rx ry
        set site [$row getSite]
        dict set rows $ry [list [llength $row_list] $rx [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getOrient]]
        lappend row_list $ry
    }
    set row_height [lindex [dict get $rows [lindex $row_list 0]] 3]
    set site_width [lindex [dict get $rows [lindex $row_list 0]] 2]

    # Tiles near the new cells
    set eco1_access_near [dict create]
    set reach_x [expr {$sites_away * $site_width + 1000}]
    set reach_y [expr {$rows_away * $row_height + 1000}]
    set tile $eco1_access(tile)
    foreach inst $new {
        set box [$inst getBBox]
        for {set tx [expr {([$box xMin] - $reach_x) / $tile}]} {$tx <= ([$box xMax] + $reach_x) / $tile} {incr tx} {
            for {set ty [expr {([$box yMin] - $reach_y) / $tile}]} {$ty <= ([$box yMax] + $reach_y) / $tile} {incr ty} {
                dict set eco1_access_near "$tx,$ty" 1
            }
        }
    }

    # Held shapes on Metal1, Via1 and Metal2 there: the held nets' wires,
    # and the supplies' Via1 and Metal2
    set eco1_access_held [dict create]
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set pshape   [odb::dbWirePathShape]
    foreach net $held_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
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
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL"} {
                            eco1_access_shape [$layer getName] [list [expr {$x + [$box xMin]}] \
                                [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                } else {
                    eco1_access_shape [[$shape getTechLayer] getName] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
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
                            eco1_access_shape [$layer getName] [list [expr {$x + [$box xMin]}] \
                                [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                } elseif {[[$sbox getTechLayer] getName] eq "Metal2"} {
                    eco1_access_shape Metal2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }

    # Sites held by placed cells, each widened by its padding
    set eco1_access_used [dict create]
    set padded_names [dict create]
    foreach name $padded {
        dict set padded_names $name 1
    }
    set extent [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[dict exists $padded_names [[$inst getMaster] getName]] ? 1 : 0}]
        set spans {}
        foreach ry $row_list {
            lassign [dict get $rows $ry] index rx sw sh count
            if {$ry + $sh <= [$box yMin] || $ry >= [$box yMax]} {
                continue
            }
            set first [expr {([$box xMin] - $rx) / $sw - $pad}]
            set last  [expr {([$box xMax] - $rx + $sw - 1) / $sw - 1 + $pad}]
            eco1_access_mark $index $first $last 1
            lappend spans [list $index $first $last]
        }
        dict set extent [$inst getName] $spans
    }

    # Each new cell whose place fails, nearest place first
    set offsets {}
    for {set rows_step 0} {$rows_step <= $rows_away} {incr rows_step 2} {
        for {set step 0} {$step <= $sites_away} {incr step} {
            foreach dr [lsort -unique -integer [list $rows_step [expr {-$rows_step}]]] {
                foreach ds [lsort -unique -integer [list $step [expr {-$step}]]] {
                    lappend offsets [list [expr {abs($ds) * $site_width + abs($dr) * $row_height}] $dr $ds]
                }
            }
        }
    }
    set offsets [lsort -integer -index 0 $offsets]

    set blocked 0
    set moved 0
    set left 0
    set max_move 0
    foreach inst $new {
        set master [$inst getMaster]
        set width  [$master getWidth]
        set height [$master getHeight]
        lassign [$inst getLocation] x y
        set pins [eco1_access_sites $inst]
        if {[eco1_access_clear $pins $x $y $width $height]} {
            continue
        }
        incr blocked
        if {![dict exists $rows $y]} {
            incr left
            continue
        }
        lassign [dict get $rows $y] row rx sw sh count orient
        if {$orient ne [$inst getOrient]} {
            incr left
            continue
        }
        set pad [expr {[dict exists $padded_names [$master getName]] ? 1 : 0}]
        set span [expr {($width + $sw - 1) / $sw}]
        foreach item [dict get $extent [$inst getName]] {
            eco1_access_mark {*}$item 0
        }
        set found {}
        foreach offset $offsets {
            lassign $offset distance dr ds
            if {$distance == 0} {
                continue
            }
            set target_row [expr {$row + $dr}]
            if {$target_row < 0 || $target_row >= [llength $row_list]} {
                continue
            }
            set ty [lindex $row_list $target_row]
            lassign [dict get $rows $ty] index trx tsw tsh tcount torient
            if {$torient ne $orient || $tsw != $sw} {
                continue
            }
            set tx [expr {$x + $ds * $sw}]
            set first [expr {($tx - $trx) / $tsw}]
            if {($tx - $trx) % $tsw != 0 || $first - $pad < 0 || $first + $span - 1 + $pad >= $tcount} {
                continue
            }
            if {![eco1_access_room $index [expr {$first - $pad}] [expr {$first + $span - 1 + $pad}]]} {
                continue
            }
            if {[eco1_access_clear $pins $tx $ty $width $height]} {
                set found [list $index $first $tx $ty $distance]
                break
            }
        }
        if {$found eq {}} {
            foreach item [dict get $extent [$inst getName]] {
                eco1_access_mark {*}$item 1
            }
            incr left
            continue
        }
        lassign $found index first tx ty distance
        $inst setLocation $tx $ty
        set item [list $index [expr {$first - $pad}] [expr {$first + $span - 1 + $pad}]]
        eco1_access_mark {*}$item 1
        dict set extent [$inst getName] [list $item]
        incr moved
        set max_move [expr {max($max_move, $distance)}]
    }
    array unset eco1_access
    unset eco1_access_near eco1_access_held eco1_access_used
    return [list $blocked $moved $left $max_move]
}
