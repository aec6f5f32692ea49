# ============================================================================
# stage_report.tcl : slack per corner, clock tree and SRAM clocks
# ============================================================================

# Insertion delay and skew are taken from the arrivals at every register and
# macro clock pin. The late arrival is the slow corner's and the early one the
# fast corner's. report_clock_skew is printed too, but it adds the launch and
# capture paths of single checks and reads far above the spread of arrivals.
proc clock_sinks {} {
    set sinks [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin {A_CLK B_CLK} {
            set found [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$pin"]
            if {[llength $found]} {
                lappend sinks $found
            }
        }
    }
    return $sinks
}

# Registers reached from an SRAM port's read data through at most two cells
proc read_registers {macro port} {
    set block [ord::get_db_block]
    set nets {}
    foreach iterm [[$block findInst $macro] getITerms] {
        if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set found [dict create]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    set pins {}
    foreach name [dict keys $found] {
        lappend pins [sta::find_pin "$name/CLK"]
    }
    return $pins
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc arrival {pin corner} {
    set value [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    return [expr {$value eq "" ? "NaN" : $value}]
}

proc write_stage_report {file_name} {
    report_worst_slack -max > /dev/null

    set spread [dict create]
    foreach pin [clock_sinks] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        set clock [get_property [lindex $clocks 0] name]
        foreach corner {slow fast} {
            set time [arrival $pin $corner]
            set key [list $clock $corner]
            if {![dict exists $spread $key]} {
                dict set spread $key [list $time $time 0]
            }
            lassign [dict get $spread $key] low high count
            dict set spread $key [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr count]]
        }
    }

    set report [open $file_name w]
    puts $report [format "%-8s %-6s %9s" check corner wns_ns]
    foreach corner {slow fast} {
        foreach {check min_max} {setup max hold min} {
            set slack [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
            puts $report [format "%-8s %-6s %9.3f" $check $corner [expr {$slack * 1e9}]]
        }
    }
    puts $report [format "%-8s %-6s %9.3f" setup_tns all [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    puts $report [format "%-8s %-6s %9.3f" hold_tns all [expr {[sta::total_negative_slack_cmd min] * 1e9}]]

    puts $report ""
    puts $report [format "%-8s %-6s %7s %10s %10s %9s" clock corner sinks min_ns insertion_ns skew_ns]
    dict for {key values} $spread {
        lassign $key clock corner
        lassign $values low high count
        puts $report [format "%-8s %-6s %7d %10.3f %10.3f %9.3f" $clock $corner $count $low $high [expr {$high - $low}]]
        if {$high > 3.0 || $high - $low > 0.6} {
            utl::warn FLW 971 "Clock $clock at $corner: insertion [format %.3f $high] ns, skew [format %.3f [expr {$high - $low}]] ns."
        }
    }

    # Each SRAM must be clocked no later than the registers that take its
    # read data, which are found from its output pins.
    puts $report ""
    puts $report [format "%-28s %-6s %-6s %9s %12s %9s" macro pin corner macro_ns capture_ns margin_ns]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [get_full_name [get_cells [$inst getName]]]
        foreach port {A B} {
            set clock_pin [get_pins -quiet "$name/${port}_CLK"]
            set outputs   [get_pins -quiet "$name/${port}_DOUT*"]
            if {[llength $clock_pin] == 0 || [llength $outputs] == 0} {
                continue
            }
            set captures [read_registers [$inst getName] $port]
            if {[llength $captures] == 0} {
                continue
            }
            foreach corner {slow fast} {
                set macro_time [arrival $clock_pin $corner]
                set earliest Inf
                foreach pin $captures {
                    set earliest [expr {min($earliest, [arrival $pin $corner])}]
                }
                set margin [expr {$earliest - $macro_time}]
                puts $report [format "%-28s %-6s %-6s %9.3f %12.3f %9.3f" \
                    $name ${port}_CLK $corner $macro_time $earliest $margin]
                if {$margin < 0} {
                    utl::warn FLW 972 "$name/${port}_CLK is clocked [format %.3f [expr {-$margin}]] ns after its read registers at $corner."
                }
            }
        }
    }

    close $report

    sta::redirect_file_append_begin $file_name
    foreach scene {slow fast} {
        puts "\nreport_clock_latency, $scene"
        report_clock_latency -scenes $scene -digits 3
    }
    sta::redirect_file_end
}
