# ============================================================================
# extracted_repair.tcl : fanout and slew repair on extracted wires
# ============================================================================

# The design repair of placement left buffers with 13 loads (run 40, eight
# wire buffers against the kit's limit of 8), and the repair on the routed
# block did not split them. The loads nearest the buffer stay on it, and the
# rest are split by place into groups of at most 8, each behind a copy of
# the buffer that hangs on the buffer's own output net.
#
# The copies first shared the buffer's input net, and a copy placed beside
# its far loads stretched that net to 1.1 mm behind an sg13g2_inv_1 (run 44,
# 1.64 ns at datafanout_18/A). The repair cannot see such a net, since it
# keeps the extracted values of a net that it did not change itself.
# Returns the new buffers.
proc data_fanout {block {max_fanout 8}} {
    set clones {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
            continue
        }
        set loads {}
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= $max_fanout || $driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        set master [$buffer getMaster]
        if {![string match "sg13g2_buf_*" [$master getName]]} {
            utl::warn FLW 981 "Net [$net getName] has [llength $loads] loads behind [$master getName]."
            continue
        }

        # nearest loads stay, the rest go to copies
        set copies [expr {int(ceil(([llength $loads] - $max_fanout) / double($max_fanout - 1)))}]
        set kept   [expr {$max_fanout - $copies}]
        lassign [$driver getAvgXY] found driver_x driver_y
        set by_distance {}
        foreach load $loads {
            lassign $load x y
            lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] {*}$load]
        }
        set moved {}
        foreach load [lrange [lsort -integer -index 0 $by_distance] $kept end] {
            lappend moved [lrange $load 1 end]
        }
        set moved [lsort -integer -index 0 $moved]
        set size  [expr {int(ceil([llength $moved] / double($copies)))}]

        for {set first 0} {$first < [llength $moved]} {incr first $size} {
            set group [lrange $moved $first [expr {$first + $size - 1}]]
            # A later repair of the same block skips the names of earlier ones
            set index [llength $clones]
            while {[$block findInst "datafanout_$index"] ne "NULL"
                   || [$block findNet "datafanout_net_$index"] ne "NULL"} {
                incr index
            }
            set clone [odb::dbInst_create $block $master "datafanout_$index"]
            set output [odb::dbNet_create $block "datafanout_net_$index"]
            [$clone findITerm A] connect $net
            [$clone findITerm X] connect $output
            set x 0
            set y 0
            foreach load $group {
                lassign $load load_x load_y iterm
                $iterm disconnect
                $iterm connect $output
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
            }
            $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $clone setPlacementStatus PLACED
            lappend clones $clone
        }
    }
    utl::info FLW 980 "Data fanout: [llength $clones] buffers copied on nets over $max_fanout loads."
    return $clones
}

# The design repair reads no extracted wire, and with estimates it found
# none of the 37 slew violations that the extracted wires showed (run 40,
# enable nets of scan flops and clock gates behind sg13g2_buf_1). The
# drivers of violating nets are sized up one step at a time on the
# extracted wires, which keep their values since no net changes. Returns
# the resized instances.
proc slew_upsize {block {rounds 3}} {
    set steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized {}
    for {set round 0} {$round < $rounds} {incr round} {
        set report [file tempfile report_file slew_upsize.rpt]
        close $report
        sta::redirect_file_begin $report_file
        report_check_types -max_slew -violators
        sta::redirect_file_end
        set stream [open $report_file]
        set pins {}
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $stream
        file delete $report_file
        if {[llength $pins] == 0} {
            break
        }
        set drivers {}
        foreach pin [lsort -unique $pins] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver NULL
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
        set changed 0
        dict for {name inst} $drivers {
            set step [lsearch -exact $steps [[$inst getMaster] getName]]
            if {$step < 0 || $step == [llength $steps] - 1 || [$inst isDoNotTouch]} {
                utl::warn FLW 983 "Slew violation behind $name ([[$inst getMaster] getName]) is not sized up."
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $steps [expr {$step + 1}]]]
            lappend resized $inst
            incr changed
        }
        utl::info FLW 984 "Slew round $round: [llength [lsort -unique $pins]] pins over, $changed drivers sized up."
        if {$changed == 0} {
            break
        }
    }
    return [lsort -unique $resized]
}
