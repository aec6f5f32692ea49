# ============================================================================
# cts_setup.tcl : padding and clock wire estimate for the tree
# ============================================================================

source $::env(FLOW_DIR)/padding.tcl

# The trunks are routed on Metal4 and Metal5, so the tree is built against
# Metal4 resistance, a quarter of the platform's default for clock wires.
set_wire_rc -clock -layer Metal4

# ----------------------------------------------------------------------------
# Clock input buffers
# ----------------------------------------------------------------------------
# The port's driver drove the whole wire from the west edge to the first
# tree buffer, 130 fF, in 0.25 ns at the slow corner (run 17), and that
# delay adds to the insertion delay of every register. A sg13g2_buf_16 at
# each clock pin takes the wire instead.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port_name {clk uc_clk} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name "clkin_$port_name" -net_name "clkin_net_$port_name"]
    [sta::sta_to_db_inst $buffer] setSourceType NETLIST
}

# ----------------------------------------------------------------------------
# Buffers behind the clock gates
# ----------------------------------------------------------------------------
# The kit's only scan clock gate, sg13g2_slgcp_1, has drive strength 1. The
# tree builder puts the root of a gate's subtrees at the centre of its loads,
# up to 575 um away, and a unit gate took 0.72 ns to drive that wire (run 07).
# A sg13g2_buf_8 beside each gate with more than one load drives the wire
# instead, and the builder balances the tree through it. The SRAM gates have
# one load each and stay as they are.
set gate_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*lgcp*" [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads < 2} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "clkgate_buf_$gate_buffers" -net_name "clkgate_net_$gate_buffers"
    # The tree builder skips a net that holds a buffer of the resizer's
    # (source TIMING), so the buffer is marked as part of the netlist.
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setSourceType NETLIST
        }
    }
    incr gate_buffers
}
utl::info FLW 923 "Buffered $gate_buffers clock gates with more than one load."
