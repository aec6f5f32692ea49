# ============================================================================
# clock_fanout.tcl : fanout limit on the built tree
# ============================================================================

# The kit's fanout limit of 8 binds clock nets too, and the tree builder
# left the roots of 12 gated subtrees with 16 loads, its dummy loads
# included (run 17). The loads of such a net are split in order of their
# place into groups of at most 8, and each group after the first gets a copy
# of the driving buffer on the same input net, so that no level is added.
set block      [ord::get_db_block]
set max_fanout 8
set clones 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $max_fanout} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        utl::warn FLW 941 "Clock net [$net getName] has [llength $loads] loads and no driving cell."
        continue
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match "sg13g2_buf_*" [$master getName]]} {
        utl::warn FLW 942 "Clock net [$net getName] has [llength $loads] loads behind [$master getName]."
        continue
    }
    set input [[$buffer findITerm A] getNet]

    set loads  [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first $size} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set clone [odb::dbInst_create $block $master "clkfanout_$clones"]
        set output [odb::dbNet_create $block "clkfanout_net_$clones"]
        $output setSigType CLOCK
        [$clone findITerm A] connect $input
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
        incr clones
    }
}
utl::info FLW 943 "Clock fanout: $clones buffers copied on nets over $max_fanout loads."
