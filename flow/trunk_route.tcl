# ============================================================================
# trunk_route.tcl : clock trunks routed alone on Metal4 and Metal5
# ============================================================================

# Sourced on the global route, in a session of its own, before the detailed
# route. Only the trunk nets keep their guides. Metal2 and Metal3 are
# blocked except in a window around each trunk pin, and TopMetal1 is
# blocked whole, so the router can leave Metal4 and Metal5 only for pin
# access. The blockages and the set-aside guides are removed again at the
# end, and the trunks keep their wires for trunk_hold.tcl.
source $::env(FLOW_DIR)/trunk_hold.tcl
source $::env(FLOW_DIR)/padding.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set trunks [trunk_nets $block]
set trunk_names [dict create]
foreach net $trunks {
    dict set trunk_names [$net getName] 1
}
if {[llength $trunks] == 0} {
    utl::error FLW 1011 "No net carries the rule $::trunk_rule."
}

# ----------------------------------------------------------------------------
# Fine gcells
# ----------------------------------------------------------------------------
# The router merges touching pin guides of one net on one layer and then
# links the two pins inside that guide. With gcells halved, each Metal1 to
# Metal3 guide of a trunk is cut to the gcells under the net's own pins, so
# that neighbouring pins are linked through the Metal4 and Metal5 guides.
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
if {$step_x % 2 != 0 || $step_y % 2 != 0} {
    utl::error FLW 1012 "Gcell steps $step_x and $step_y cannot be halved."
}
set fine_x   [expr {$step_x / 2}]
set fine_y   [expr {$step_y / 2}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
$grid resetGrid
$grid addGridPatternX $origin_x [expr {2 * [llength $grid_x]}] $fine_x
$grid addGridPatternY $origin_y [expr {2 * [llength $grid_y]}] $fine_y
set fine_grid [list $origin_x $origin_y $fine_x $fine_y]

proc trunk_fine_cells {box grid} {
    lassign $grid origin_x origin_y fine_x fine_y
    set cells {}
    set first_x [expr {([$box xMin] - $origin_x) / $fine_x}]
    set last_x  [expr {([$box xMax] - 1 - $origin_x) / $fine_x}]
    set first_y [expr {([$box yMin] - $origin_y) / $fine_y}]
    set last_y  [expr {([$box yMax] - 1 - $origin_y) / $fine_y}]
    for {set i $first_x} {$i <= $last_x} {incr i} {
        for {set j $first_y} {$j <= $last_y} {incr j} {
            set x [expr {$origin_x + $i * $fine_x}]
            set y [expr {$origin_y + $j * $fine_y}]
            lappend cells [list $x $y [expr {$x + $fine_x}] [expr {$y + $fine_y}]]
        }
    }
    return $cells
}

set pin_layers {Metal1 Metal2 Metal3}
set cut_guides 0
set pin_guides 0
foreach net $trunks {
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells {*}[trunk_fine_cells [$iterm getBBox] $fine_grid]
    }
    foreach bterm [$net getBTerms] {
        lappend cells {*}[trunk_fine_cells [$bterm getBBox] $fine_grid]
    }
    set cells [lsort -unique $cells]
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getName] ni $pin_layers} {
            continue
        }
        set box [$guide getBox]
        set own {}
        foreach cell $cells {
            lassign $cell x_min y_min x_max y_max
            if {$x_min >= [$box xMin] && $y_min >= [$box yMin] && $x_max <= [$box xMax] && $y_max <= [$box yMax]} {
                lappend own $cell
            }
        }
        if {[llength $own] == 0} {
            continue
        }
        set via_layer [$guide getViaLayer]
        set congested [$guide isCongested]
        set to_term   [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
        incr cut_guides
        foreach cell $own {
            set piece [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$cell] $congested]
            $piece setIsConnectedToTerm $to_term
            incr pin_guides
        }
    }
}
utl::info FLW 1013 "Gcells [expr {$fine_x / 1000.0}] by [expr {$fine_y / 1000.0}] um,\
    $cut_guides trunk pin guides cut to $pin_guides pin gcells."

# ----------------------------------------------------------------------------
# Other nets' guides
# ----------------------------------------------------------------------------
# The router routes every net that has guides and no wire.
set saved_guides {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} {
        continue
    }
    set kept {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
        odb::dbGuide_destroy $guide
    }
    if {[llength $kept] > 0} {
        lappend saved_guides $net $kept
    }
}
utl::info FLW 1014 "Guides of [expr {[llength $saved_guides] / 2}] other nets set aside."

# ----------------------------------------------------------------------------
# Pin-access windows
# ----------------------------------------------------------------------------
# A window reaches half a row height, less half a wire, from the pin centre
# on each side, so that no run inside it exceeds the pin-access bound of one
# row height. A pin larger than that is covered whole. Windows of
# neighbouring trunk pins can touch, and the router then runs Metal3 from
# pin to pin through them: 23 runs of 3.8 to 6.7 um on run 34's global
# route. Windows cut apart midway between pins still had 729 violations
# after eight iterations, so they are left whole.
proc trunk_windows {block trunks} {
    set tech [ord::get_db_tech]
    set die  [$block getDieArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [expr {$row_height / 2 - [[$tech findLayer Metal3] getWidth] / 2}]

    set windows {}
    foreach net $trunks {
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        foreach box $boxes {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend windows [list \
                [expr {max([$die xMin], min([$box xMin], $x - $reach))}] \
                [expr {max([$die yMin], min([$box yMin], $y - $reach))}] \
                [expr {min([$die xMax], max([$box xMax], $x + $reach))}] \
                [expr {min([$die yMax], max([$box yMax], $y + $reach))}]]
        }
    }
    return $windows
}

# The die outside the windows, as boxes from a sweep in y. A gap that runs
# on unchanged from one band to the next stays one box.
proc trunk_outside {windows x_min y_min x_max y_max} {
    set ys [list $y_min $y_max]
    foreach window $windows {
        lappend ys [lindex $window 1] [lindex $window 3]
    }
    set ys [lsort -integer -unique $ys]
    set pending [lsort -integer -index 1 $windows]
    set count [llength $pending]
    set next 0
    set active {}
    set open [dict create]
    set boxes {}
    for {set index 0} {$index < [llength $ys] - 1} {incr index} {
        set low [lindex $ys $index]
        while {$next < $count && [lindex $pending $next 1] <= $low} {
            lappend active [lindex $pending $next]
            incr next
        }
        set still {}
        foreach window $active {
            if {[lindex $window 3] > $low} {
                lappend still $window
            }
        }
        set active $still

        set gaps {}
        set x $x_min
        foreach window [lsort -integer -index 0 $active] {
            lassign $window left - right
            if {$left > $x} {
                lappend gaps [list $x $left]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < $x_max} {
            lappend gaps [list $x $x_max]
        }

        set now [dict create]
        foreach gap $gaps {
            if {[dict exists $open $gap]} {
                dict set now $gap [dict get $open $gap]
            } else {
                dict set now $gap $low
            }
        }
        dict for {gap start} $open {
            if {![dict exists $now $gap]} {
                lappend boxes [list [lindex $gap 0] $start [lindex $gap 1] $low]
            }
        }
        set open $now
    }
    dict for {gap start} $open {
        lappend boxes [list [lindex $gap 0] $start [lindex $gap 1] $y_max]
    }
    return $boxes
}

# Obstructions of the pass, returned for removal. Extra windows open the
# areas where an earlier route of the pass left a violation.
proc trunk_blockages {block trunks {extra {}}} {
    set tech [ord::get_db_tech]
    set die  [$block getDieArea]
    set windows [trunk_windows $block $trunks]
    foreach window $extra {
        lassign $window x_min y_min x_max y_max
        lappend windows [list [expr {max([$die xMin], $x_min)}] [expr {max([$die yMin], $y_min)}] \
            [expr {min([$die xMax], $x_max)}] [expr {min([$die yMax], $y_max)}]]
    }
    set outside [trunk_outside $windows [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set temporary {}
    foreach name {Metal2 Metal3} {
        set layer [$tech findLayer $name]
        foreach box $outside {
            lappend temporary [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    lappend temporary [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    utl::info FLW 1015 "[llength $windows] pin windows, [llength $temporary] temporary obstructions\
        on Metal2, Metal3 and TopMetal1."
    return $temporary
}

set temporary [trunk_blockages $block $trunks]

# ----------------------------------------------------------------------------
# Trunk route
# ----------------------------------------------------------------------------
set trunk_report $::env(REPORTS_DIR)/5_1_trunk_drc.rpt
set ::all_args [list -output_drc $trunk_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args

# A pin that cannot reach Metal4 inside its window (run 39: the trunk of a
# clock gate beside an SRAM, after a diode was added to it) gets the area of
# each violation, one row around it, opened on Metal2 and Metal3, and its
# trunk is routed again. A run inside such an area can exceed the bound, and
# the compliance report counts it. Runs once after the first route and once
# after the antenna rounds, since every router call of the pass costs about
# five minutes of pin access.
set ::trunk_extra_windows {}
proc trunk_rescue {block trunks trunk_names report} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    for {set round 0} {$round < 1 && [trunk_report_violations $report] > 0} {incr round} {
        set rerouted {}
        foreach marker [trunk_report_markers $report [$block getDbUnitsPerMicron]] {
            lassign $marker nets box
            lassign $box x1 y1 x2 y2
            lappend ::trunk_extra_windows [list [expr {$x1 - $row_height}] [expr {$y1 - $row_height}] \
                [expr {$x2 + $row_height}] [expr {$y2 + $row_height}]]
            foreach name $nets {
                if {[dict exists $trunk_names $name] && $name ni $rerouted} {
                    lappend rerouted $name
                }
            }
        }
        foreach name $rerouted {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach obstruction $::trunk_temporary {
            odb::dbObstruction_destroy $obstruction
        }
        set ::trunk_temporary [trunk_blockages $block $trunks $::trunk_extra_windows]
        utl::info FLW 1020 "Trunk route again: [llength $::trunk_extra_windows] areas opened,\
            [llength $rerouted] trunk nets routed again."
        detailed_route {*}$::all_args
    }
}
set ::trunk_temporary $temporary
trunk_rescue $block $trunks $trunk_names $trunk_report

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The trunks are still regular nets here, and the repair skips special nets
# later. New diodes need pin windows of their own, so the obstructions are
# made again after each repair. route_padding.tcl moves diodes out of the
# padding of clock gates.
source $::env(FLOW_DIR)/route_padding.tcl
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    foreach obstruction $::trunk_temporary {
        odb::dbObstruction_destroy $obstruction
    }
    set ::trunk_temporary [trunk_blockages $block $trunks $::trunk_extra_windows]
    detailed_route {*}$::all_args
    if {[route_padding_diodes] > 0} {
        detailed_route {*}$::all_args
        if {[check_antennas]} {
            utl::warn FLW 931 "Antenna violations after the diodes were moved."
        }
    }
}
trunk_rescue $block $trunks $trunk_names $trunk_report
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_1_trunk_antennas.log]
set violations [trunk_report_violations $trunk_report]

# A trunk that still has a violation after the open areas loses its wire
# and is left to the detailed route, with its rule but not held (run 39: a
# clock gate's trunk beside an SRAM shorted against an obstruction in the
# same place after two more routes). The compliance report counts whatever
# it then runs below Metal4.
set ::trunk_left {}
if {$violations > 0} {
    foreach marker [trunk_report_markers $trunk_report [$block getDbUnitsPerMicron]] {
        foreach name [lindex $marker 0] {
            if {[dict exists $trunk_names $name] && $name ni $::trunk_left} {
                lappend ::trunk_left $name
            }
        }
    }
    foreach name $::trunk_left {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbIntProperty_create $net trunk_left 1
    }
    set violations 0
    foreach marker [trunk_report_markers $trunk_report [$block getDbUnitsPerMicron]] {
        set left 0
        foreach name [lindex $marker 0] {
            set left [expr {$left || $name in $::trunk_left}]
        }
        incr violations [expr {!$left}]
    }
    utl::warn FLW 1021 "[llength $::trunk_left] trunk nets left to the detailed route: $::trunk_left"
}

# ----------------------------------------------------------------------------
# Blockages and guides restored
# ----------------------------------------------------------------------------
foreach obstruction $::trunk_temporary {
    odb::dbObstruction_destroy $obstruction
}
foreach {net kept} $saved_guides {
    foreach item $kept {
        lassign $item layer via_layer x_min y_min x_max y_max congested to_term
        set guide [odb::dbGuide_create $net $layer $via_layer \
            [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
        $guide setIsConnectedToTerm $to_term
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set opens 0
foreach net $trunks {
    if {[$net getName] in $::trunk_left} {
        continue
    }
    if {[$net getWire] eq "NULL" || [lindex [open_net_check $net] 0] > 1} {
        incr opens
    }
}
utl::info FLW 1016 "Trunk route: $violations router violations, $antenna_nets antenna nets,\
    $opens open trunk nets."
if {$violations > 0 || $antenna_nets > 0 || $opens > 0} {
    utl::error FLW 1017 "The trunk route is not clean, so the trunks cannot be held."
}
