# ============================================================================
# reset_delay.tcl : delay uc_rst_n into the clk flops for shift
# ============================================================================

# In shift, test_mode takes the reset pins straight to the clear pins, and
# uc_rst_n is timed on uc_clk, whose tree is about 2 ns shorter than that of
# clk. Its release reached the clear pins of the clk flops of the FIFO's
# reset synchronizer 1.15 ns before their clock at the slow corner (removal,
# run 17), and repair_timing does not treat removal checks. Each load of the
# reset net that leads only to clk flops therefore gets a chain of delay
# cells, as long as the clk tree is later than the uc_clk tree plus
# reset_margin. Functional mode bounds these paths to one core period, which
# the chain keeps well within.
set reset_margin 0.3
set reset_cell   sg13g2_dlygate4sd3_1

# The bypass paths exist only with test_mode at 1. The functional value is
# set again at the end.
set_case_analysis 1 [get_ports test_mode]
report_worst_slack -max > /dev/null

proc iterm_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock of the flop behind a clear pin
proc clear_pin_clock {pin} {
    set clock_iterm [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        return ""
    }
    set clocks [get_property [iterm_pin $clock_iterm] clocks]
    if {[llength $clocks] == 0} {
        return ""
    }
    return [get_property [lindex $clocks 0] name]
}

proc clear_endpoints {pin} {
    set found {}
    foreach reached [concat {*}[get_fanout -from $pin -endpoints_only -flat]] {
        if {[get_property $reached direction] eq "input"} {
            lappend found $reached
        }
    }
    return $found
}

# Mean uc_clk arrival at the registers, which the shift port delays count from
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_property [lindex $clocks 0] name] eq "uc_clk"} {
        set total [expr {$total + [arrival $pin slow]}]
        incr count
    }
}
if {$count == 0} {
    utl::error FLW 931 "Reset delay: no uc_clk register found."
}
set uc_mean [expr {$total / $count}]

# Loads of the reset nets that reach clear pins of clk flops only
set chains 0
set added  0
set clk_clears {}
foreach endpoint [clear_endpoints [get_ports uc_rst_n]] {
    if {[clear_pin_clock $endpoint] eq "clk"} {
        lappend clk_clears $endpoint
    }
}
if {[llength $clk_clears] == 0} {
    utl::error FLW 932 "Reset delay: uc_rst_n reaches no clk flop."
}

set loads [dict create]
foreach endpoint $clk_clears {
    # Walk back from the clear pin while the fanout stays in clk flops
    set pin $endpoint
    while {1} {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq "NULL"} {
            break
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set input [iterm_pin $iterm]
            foreach start [concat {*}[get_fanin -to $input -startpoints_only -flat]] {
                if {[get_full_name $start] eq "uc_rst_n"} {
                    lappend inputs $input
                    break
                }
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set clear_only 1
        foreach reached [clear_endpoints [lindex $inputs 0]] {
            if {[clear_pin_clock $reached] ne "clk"} {
                set clear_only 0
                break
            }
        }
        if {!$clear_only} {
            break
        }
        set pin [lindex $inputs 0]
    }
    dict set loads [get_full_name $pin] $pin
}

# Chains are inserted once every walk has ended, so that no walk runs
# through a chain
dict for {pin_name pin} $loads {
    set latest 0.0
    foreach reached [clear_endpoints $pin] {
        set clock_iterm [[[sta::sta_to_db_pin $reached] getInst] findITerm CLK]
        set latest [expr {max($latest, [arrival [iterm_pin $clock_iterm] slow])}]
    }
    set needed [expr {$latest - $uc_mean + $reset_margin}]
    set iterm  [sta::sta_to_db_pin $pin]
    set start  [arrival $pin slow]
    lassign [[$iterm getInst] getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set index 0
    while {[arrival $pin slow] - $start < $needed && $index < 12} {
        insert_buffer -buffer_cell $reset_cell -net [get_nets -of_objects $pin] \
            -load_pins $pin -location $location \
            -buffer_name "reset_delay_${chains}_$index" -net_name "reset_delay_net_${chains}_$index"
        report_worst_slack -max > /dev/null
        incr index
        incr added
    }
    utl::info FLW 933 "Reset delay: $index cells in front of $pin_name, [format %.3f [expr {[arrival $pin slow] - $start}]] ns for [format %.3f $needed] ns."
    incr chains
}
set_case_analysis 0 [get_ports test_mode]
utl::info FLW 934 "Reset delay: $added cells on $chains loads of uc_rst_n into clk flops."
