# ============================================================================
# route_padding.tcl : diodes of the routed antenna repair off padded cells
# ============================================================================

# The antenna repair after detailed routing places its diodes beside the
# gates that they protect, inside the padding of clock gates and pin-dense
# cells. route_padding_diodes legalizes those diodes alone again with the
# padding honoured, every other cell locked, and takes the wires off their
# nets; the caller routes them again. It returns the number of nets whose
# wires were taken off.
source $::env(FLOW_DIR)/padding.tcl
set ::route_padded $padded

proc route_padding_diodes {} {
    set padded $::route_padded
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }

    set crowded {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells [expr {$index - 1}]] left_xmin left_xmax left
            lassign [lindex $cells $index] right_xmin right_xmax right
            if {$right_xmin - $left_xmax >= $site_width} {
                continue
            }
            set left_master  [[$left getMaster] getName]
            set right_master [[$right getMaster] getName]
            if {[string match "*antenna*" $right_master] && $left_master in $padded} {
                lappend crowded $right
            }
            if {[string match "*antenna*" $left_master] && $right_master in $padded} {
                lappend crowded $left
            }
        }
    }
    set crowded [lsort -unique $crowded]
    utl::info FLW 930 "[llength $crowded] antenna diodes within one site of a padded cell."

    if {[llength $crowded] > 0} {
        set statuses {}
        foreach inst [$block getInsts] {
            set status [$inst getPlacementStatus]
            if {$status eq "PLACED" && [lsearch -exact $crowded $inst] < 0} {
                lappend statuses $inst
                $inst setPlacementStatus LOCKED
            }
        }
        foreach inst $crowded {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
        foreach inst $statuses {
            $inst setPlacementStatus PLACED
        }

        # The router keeps a routed net's wires and does not follow a pin that
        # moved, so the nets of the moved diodes are routed again whole. Run 25
        # kept them and left three nets open and one over its antenna ratio.
        set rerouted 0
        foreach inst $crowded {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr rerouted
                }
            }
        }
        utl::info FLW 932 "Wires of $rerouted nets removed for the moved diodes."
        return $rerouted
    }
    return 0
}
