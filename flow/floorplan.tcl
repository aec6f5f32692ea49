# ============================================================================
# floorplan.tcl : core outline, SRAM placement, keep-outs and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]

set ::site_width [$site getWidth]
set ::row_height [$site getHeight]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {int(floor(double($value) / $grid)) * $grid}]
}

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
# Utilization of cells and macros is reported against the core. The
# cells are counted as they are placed: after the ABC buffers are removed,
# and with every flop at the area of the scan flop that replaces it ahead of
# the power grid.
proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area / ($dbu * $dbu)}]
        continue
    }
    set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match "sg13g2_df*" [$master getName]] && $scan_master ne "NULL"} {
        set area [master_area $scan_master]
        incr scan_flops
    }
    set cell_area [expr {$cell_area + $area / ($dbu * $dbu)}]
    incr cell_count
}

set utilization 0.56
set core_target [expr {($::env(FREEZE_CELL_AREA_UM2) + $macro_area) / $utilization}]

# The outline is fixed at the RTL freeze from its cell area. The core
# is the 3:2 rectangle of the target area, rounded up to whole sites and
# rows. The die is the smallest exact 3:2 rectangle whose sides lie on the
# Metal1 to Metal5 track grids (0.48 um across, 0.42 um up, so steps of
# 10.08 by 6.72 um) with at least one step of margin on every side, and the
# core is centred in it on those grids.
set target_width [expr {sqrt(1.5 * $core_target)}]
set site_count   [expr {int(ceil($target_width * $dbu / $::site_width))}]
set row_count    [expr {int(ceil($target_width / 1.5 * $dbu / $::row_height))}]
set core_width   [expr {$site_count * $::site_width}]
set core_height  [expr {$row_count * $::row_height}]

set track_x    [expr {round(0.48 * $dbu)}]
set track_y    [expr {round(0.42 * $dbu)}]
set die_step_x [expr {21 * $track_x}]
set die_step_y [expr {16 * $track_y}]
set die_steps  [expr {max(int(ceil(double($core_width + 2 * $die_step_x) / $die_step_x)),
                          int(ceil(double($core_height + 2 * $die_step_y) / $die_step_y)))}]
set ::die_urx  [expr {$die_steps * $die_step_x}]
set die_ury    [expr {$die_steps * $die_step_y}]

set margin_x [expr {($::die_urx - $core_width) / 2 / $track_x * $track_x}]
set margin_y [expr {($die_ury - $core_height) / 2 / $track_y * $track_y}]
if {$margin_x < $die_step_x || $margin_y < $die_step_y
    || $::die_urx - $core_width - $margin_x < $die_step_x
    || $die_ury - $core_height - $margin_y < $die_step_y} {
    utl::error FLW 904 "Core margins [um $margin_x] x [um $margin_y] um are below one die step."
}

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 [um $::die_urx] [um $die_ury]] \
    -core_area [list [um $core_llx] [um $core_lly] [um $core_urx] [um $core_ury]] \
    -site      [$site getName]

# initialize_floorplan starts the rows on a whole number of rows from the
# die origin, a row above the core, so they are laid again from the
# core's own corner.
set block [ord::get_db_block]
set row_orients {}
foreach row [lrange [$block getRows] 0 1] {
    lappend row_orients [$row getOrient]
}
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
for {set index 0} {$index < $row_count} {incr index} {
    odb::dbRow_create $block ROW_$index $site $core_llx [expr {$core_lly + $index * $::row_height}] \
        [lindex $row_orients [expr {$index % 2}]] HORIZONTAL $site_count $::site_width
}
set core_rect [odb::Rect]
odb::Rect_init $core_rect $core_llx $core_lly $core_urx $core_ury
$block setCoreArea $core_rect
source $::env(MAKE_TRACKS)

set report [open $::env(REPORTS_DIR)/2_floorplan_outline.txt w]
puts $report [format "%-22s %12d" "cells"               $cell_count]
puts $report [format "%-22s %12d" "scan_flops"          $scan_flops]
puts $report [format "%-22s %12.1f" "cell_area_um2"     $cell_area]
puts $report [format "%-22s %12.1f" "macro_area_um2"    $macro_area]
puts $report [format "%-22s %12.1f" "target_area_um2"   $core_target]
puts $report [format "%-22s %12d" "core_sites"          $site_count]
puts $report [format "%-22s %12d" "core_rows"           $row_count]
puts $report [format "%-22s %12.2f" "core_width_um"     [um $core_width]]
puts $report [format "%-22s %12.2f" "core_height_um"    [um $core_height]]
puts $report [format "%-22s %12.2f" "core_x_um"         [um $core_llx]]
puts $report [format "%-22s %12.2f" "core_y_um"         [um $core_lly]]
puts $report [format "%-22s %12.2f" "die_width_um"      [um $::die_urx]]
puts $report [format "%-22s %12.2f" "die_height_um"     [um $die_ury]]
puts $report [format "%-22s %12.3f" "utilization_pct" \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height)}]]
close $report

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# Each wrapper instance holds its macro as u_macro.
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match "RM_IHPSG13_*" [$master getName]]
            && [string match "${wrapper}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one SRAM macro in $wrapper, found [llength $found]."
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    return [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
    return [[$inst getMaster] getHeight]
}

# Lower-left corners are in DBU on the core's site and row grid.
proc put_macro {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[snap [expr {$x - [$core xMin]}] $::site_width] + [$core xMin]}]
    set y [expr {[snap [expr {$y - [$core yMin]}] $::row_height] + [$core yMin]}]
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 902 "[$inst getName] at [um $x] [um $y] $orientation"
}

# Top and bottom rows of 1024x64 macros, three columns, pin edges facing the
# middle band. The top row ends less than a row below the core's top edge.
set cellframe0  [find_macro u_cellframe0]
set symbol_dab0 [find_macro u_symbol_dab0]
set symbol_drm0 [find_macro u_symbol_drm0]
set cellframe1  [find_macro u_cellframe1]
set symbol_dab1 [find_macro u_symbol_dab1]
set symbol_drm1 [find_macro u_symbol_drm1]

set row_macro_width  [macro_width $cellframe0]
set row_macro_height [expr {int(ceil(double([macro_height $cellframe0]) / $::row_height)) * $::row_height}]
set core_centre_x    [expr {($core_llx + $core_urx) / 2}]
set top_row_y        [expr {$core_ury - $row_macro_height}]
set east_x           [expr {$core_urx - $row_macro_width}]
set centre_x         [expr {$core_centre_x - $row_macro_width / 2}]

put_macro $cellframe0  $core_llx  $top_row_y R0
put_macro $symbol_dab0 $centre_x  $top_row_y R0
put_macro $symbol_drm0 $east_x    $top_row_y R0
put_macro $cellframe1  $core_llx  $core_lly  MX
put_macro $symbol_dab1 $centre_x  $core_lly  MX
put_macro $symbol_drm1 $east_x    $core_lly  MX

# Middle band between the two rows.
set band_lo     [expr {$core_lly + $row_macro_height}]
set band_hi     $top_row_y
set band_centre [expr {($band_lo + $band_hi) / 2}]

# West: the cell and phase store, inset so that the ingress and its pins
# sit between it and the west edge.
set dabcell [find_macro u_dabcell]
set ingress_width [expr {200 * $dbu}]
put_macro $dabcell [expr {$core_llx + $ingress_width}] \
    [expr {$band_centre - [macro_height $dabcell] / 2}] R0

# Centre: the twiddle table in the middle of the IFFT.
set twiddle [find_macro u_twiddle]
put_macro $twiddle [expr {$core_centre_x - [macro_width $twiddle] / 2}] \
    [expr {$band_centre - [macro_height $twiddle] / 2}] R0

# East: window above kernel, both against the east edge, pins facing the
# peak reducer between them. The free height of the band is split evenly
# above the window, between the two and below the kernel.
set window [find_macro u_window]
set kernel [find_macro u_kernel]
set east_free [expr {$band_hi - $band_lo - [macro_height $window] - [macro_height $kernel]}]
set east_gap  [expr {$east_free / 3}]

set window_y [expr {$band_hi - $east_gap - [macro_height $window]}]
set kernel_y [expr {$band_lo + $east_gap}]
put_macro $window [expr {$core_urx - [macro_width $window]}] $window_y R0
put_macro $kernel [expr {$core_urx - [macro_width $kernel]}] $kernel_y MX

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard keep-out ring around every macro leaves room for the pin escapes on
# Metal2 and Metal3 along the pin edge and keeps cells off the other edges.
# The ring is drawn as four strips, so that no blockage overlaps a macro.
proc keepout_strip {x1 y1 x2 y2} {
    set core [[ord::get_db_block] getCoreArea]
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
        odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2
    }
}

set pin_keepout   [expr {10 * $dbu}]
set other_keepout [expr {4 * $dbu}]

foreach inst [list $cellframe0 $symbol_dab0 $symbol_drm0 $cellframe1 \
                  $symbol_dab1 $symbol_drm1 $dabcell $twiddle $window $kernel] {
    set box [$inst getBBox]
    set below $other_keepout
    set above $other_keepout
    if {[$inst getOrient] eq "R0"} {
        set below $pin_keepout
    } else {
        set above $pin_keepout
    }
    set x1 [expr {[$box xMin] - $other_keepout}]
    set x2 [expr {[$box xMax] + $other_keepout}]
    keepout_strip $x1 [expr {[$box yMin] - $below}] $x2 [$box yMin]
    keepout_strip $x1 [$box yMax] $x2 [expr {[$box yMax] + $above}]
    keepout_strip $x1 [$box yMin] [$box xMin] [$box yMax]
    keepout_strip [$box xMax] [$box yMin] $x2 [$box yMax]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports are matched by name and ordered by group and then by bit, highest bit
# first, from north to south on Metal3 tracks.
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                set bit 0
                regexp {\[(\d+)\]$} $name -> bit
                lappend group [list $name $bit]
            }
        }
        foreach entry [lsort -integer -decreasing -index 1 $group] {
            lappend found [lindex $entry 0]
        }
    }
    return $found
}

proc place_edge_pins {names edge centre pitch} {
    set track [expr {420}]
    set y [expr {$centre + [llength $names] * $pitch / 2}]
    set x [expr {$edge eq "west" ? 500 : $::die_urx - 500}]
    foreach name $names {
        set y_track [expr {int(round(double($y) / $track)) * $track}]
        place_pin -pin_name $name -layer Metal3 \
            -location [list [um $x] [um $y_track]] -pin_size {1.0 0.2} \
            -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

set west_pins [ports_like {clk rst_n test_mode scan_en scan_in* in_valid in_first in_ready in_req* in_data*}]
set east_pins [ports_like {uc_clk uc_rst_n eg_valid eg_i* eg_q* scan_out*}]

# West pins face the ingress at mid-height. East pins sit in the gap between
# the window and the kernel, where the egress FIFO is placed.
set pin_pitch [expr {6 * 420}]
place_edge_pins $west_pins west $band_centre $pin_pitch

set east_centre [expr {($window_y + $kernel_y + [macro_height $kernel]) / 2}]
set east_pitch  [expr {min($pin_pitch, $east_gap / ([llength $east_pins] + 2) / 420 * 420)}]
place_edge_pins $east_pins east $east_centre $east_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact [concat $west_pins $east_pins] [$bterm getName]] < 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 903 "Ports without a side: $unplaced"
}
