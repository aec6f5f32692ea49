# ============================================================================
# eco1_layout.tcl : cone copy of ECO 1 into the routed release
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_START_ODB) $::env(ECO1_START_SDC)
source $::env(FLOW_DIR)/trunk_hold.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc stamp {label} {
    utl::info FLW 2001 [format "%-24s %s" $label [clock format [clock seconds] -format %H:%M:%S -gmt 1]]
}

# Connections, place and master of every signal net, as signoff_eco.tcl
# reads them
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc is_trunk {net} {
    set rule [$net getNonDefaultRule]
    return [expr {$rule ne "NULL" && [$rule getName] eq $::trunk_rule}]
}

proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Cells that the sweep leaves alone: registers, latches, gates, macros,
# diodes and physical cells
proc is_kept_master {master} {
    return [expr {[$master getType] ne "CORE"
                  || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp|antenna|fill|decap)} [$master getName]]}]
}

proc drives_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![string match "sg13g2_antenna*" [[[$load getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc on_tree {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getSigType] eq "CLOCK" || [is_trunk $net])} {
            return 1
        }
    }
    return 0
}

stamp start
remove_fillers
set before [net_signatures $block]
set release_insts [dict create]
foreach inst [$block getInsts] {
    dict set release_insts [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
set ::eco_new   {}
set ::eco_nets  {}
set ::eco_trees {}
set ::eco_ties  0

proc eco_cell {name master_name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 2002 "Cell $name exists already."
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 2003 "No master $master_name."
    }
    lappend ::eco_new [odb::dbInst_create $block $master $name]
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 2004 "Net $name exists already."
    }
    lappend ::eco_nets [odb::dbNet_create $block $name]
}

proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 2005 "No cell $inst_name in the database."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 2006 "No pin $pin on $inst_name."
    }
    return $iterm
}

# A port's net, or the net behind its input buffer
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 2007 "No port $name."
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            set net [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc eco_tie {value} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set name   "eco1_tie_$::eco_ties"
    incr ::eco_ties
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    lappend ::eco_new $inst
    lappend ::eco_nets $net
    return $net
}

# Net of a reference of the edit list; a tree reference is kept for after
# the placement and returns NULL
proc eco_resolve {iterm reference} {
    set block [ord::get_db_block]
    set kind [lindex $reference 0]
    switch -- $kind {
        net {
            set net [$block findNet [lindex $reference 1]]
        }
        pin {
            set inst [$block findInst [lindex $reference 1]]
            if {$inst eq "NULL"} {
                return NULL
            }
            set net [[$inst findITerm [lindex $reference 2]] getNet]
        }
        port {
            set net [port_net [lindex $reference 1]]
        }
        any {
            foreach option [lrange $reference 1 end] {
                set net [eco_resolve $iterm $option]
                if {$net ne "NULL"} {
                    return $net
                }
            }
            utl::error FLW 2008 "No option of $reference is in the database."
        }
        tie {
            return [eco_tie [lindex $reference 1]]
        }
        tree {
            lappend ::eco_trees [list $iterm {*}[lrange $reference 1 end]]
            return NULL
        }
        default {
            utl::error FLW 2009 "Unknown reference $reference."
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 2010 "Reference $reference has no net."
    }
    return $net
}

proc eco_join {iterm reference} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set net [eco_resolve $iterm $reference]
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

proc eco_connect {inst_name pin args} {
    eco_join [eco_iterm $inst_name $pin] $args
}

proc eco_rewire {inst_name pin args} {
    eco_join [eco_iterm $inst_name $pin] $args
}

# A release gate and each copy of it that clock_gates.tcl made
proc eco_gate {gate_name args} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name eq $gate_name || ([string first "${gate_name}_part" $name] == 0
                && [string is digit [string range $name [string length "${gate_name}_part"] end]])} {
            lappend gates $inst
        }
    }
    if {[llength $gates] == 0} {
        utl::error FLW 2011 "No gate $gate_name."
    }
    set net [eco_resolve NULL $args]
    foreach gate $gates {
        set iterm [$gate findITerm GATE]
        $iterm disconnect
        $iterm connect $net
    }
    utl::info FLW 2012 "Gate $gate_name: enable of [llength $gates] copies driven anew."
}

proc eco_port {name args} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set new [eco_resolve NULL $args]
    if {$driver ne "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $new
    } else {
        [$block findBTerm $name] disconnect
        [$block findBTerm $name] connect $new
    }
}

# Release cells that drove nothing already, and the branch nets of tree pins
set dead_before [dict create]
set ::tree_nets [dict create]
foreach inst [$block getInsts] {
    if {![is_kept_master [$inst getMaster]] && ![drives_loads $inst]} {
        dict set dead_before [$inst getName] 1
    }
    foreach pin {CLK RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set ::tree_nets "[$inst getName]/$pin" [[$iterm getNet] getName]
        }
    }
}
utl::info FLW 2023 "[dict size $dead_before] release cells drove nothing before the edits."

stamp edits
source $::env(ECO1_EDITS)
set added [llength $::eco_new]
utl::info FLW 2013 "Edit list applied: $added cells and [llength $::eco_nets] nets added,\
    [llength $::eco_trees] tree pins left for after the placement."

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Cells that drive nothing go, repeatedly, and a diode goes with its net.
# Cells of the clock tree and release cells that drove nothing before the
# edits stay, since the tree and the rest of the placement are frozen.
set new_names [dict create]
foreach inst $::eco_new {
    dict set new_names [$inst getName] 1
}
set removed 0
set removed_nets 0
set kept_tree {}
for {set pass 0} {1} {incr pass} {
    set dead {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_kept_master [$inst getMaster]] || [dict exists $new_names $name]
                || [dict exists $dead_before $name] || [drives_loads $inst]} {
            continue
        }
        if {[on_tree $inst]} {
            if {$name ni $kept_tree} {
                lappend kept_tree $name
            }
            continue
        }
        lappend dead $inst
    }
    if {[llength $dead] == 0} {
        break
    }
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach net $nets {
            foreach iterm [$net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
                incr removed
            }
            odb::dbNet_destroy $net
            incr removed_nets
        }
    }
}
utl::info FLW 2014 "Sweep: $removed cells and $removed_nets nets removed in $pass passes."
if {[llength $kept_tree] > 0} {
    utl::warn FLW 2015 "[llength $kept_tree] clock tree cells drive nothing and are kept: [lrange $kept_tree 0 9]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins that drive its inputs and
# read its outputs, repeated so that cells among new cells settle too; the
# legalizer then moves only the new cells.
stamp placement
proc pin_place {iterm places} {
    upvar $places known
    set inst [$iterm getInst]
    if {[dict exists $known [$inst getName]]} {
        return [dict get $known [$inst getName]]
    }
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
        lassign [$inst getLocation] x y
        return [list $x $y]
    }
    return {}
}

# A new clock gate drives its registers with no buffer of its own, so the
# gate and the new registers behind it go to the middle of the release
# registers on its output. Placed by their data pins, bits 7:4 of
# stage_drm_mode lay 140 um apart and broke the clock slew.
set anchors [dict create]
foreach inst $::eco_new {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set bank {}
    foreach iterm [[$output getNet] getITerms] {
        set cell [$iterm getInst]
        if {$cell eq $inst || [$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[dict exists $new_names [$cell getName]]} {
            lappend bank $cell
        } elseif {[$cell getPlacementStatus] in {PLACED LOCKED FIRM}} {
            lassign [$cell getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set middle [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    foreach cell [concat [list $inst] $bank] {
        dict set anchors [$cell getName] $middle
    }
    utl::info FLW 2025 "Clock gate [$inst getName] and [llength $bank] new registers placed by its $count release registers."
}

set places $anchors
set core [$block getCoreArea]
for {set round 0} {$round < 30} {incr round} {
    set next $anchors
    foreach inst $::eco_new {
        if {[dict exists $anchors [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} {
                    continue
                }
                set place [pin_place $other places]
                if {$place ne {}} {
                    set sum_x [expr {$sum_x + [lindex $place 0]}]
                    set sum_y [expr {$sum_y + [lindex $place 1]}]
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            dict set next [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        } elseif {[dict exists $places [$inst getName]]} {
            dict set next [$inst getName] [dict get $places [$inst getName]]
        }
    }
    set places $next
}

set unplaced 0
foreach inst $::eco_new {
    if {![dict exists $places [$inst getName]]} {
        incr unplaced
        continue
    }
    lassign [dict get $places [$inst getName]] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
    utl::error FLW 2016 "$unplaced new cells have no placed neighbour."
}

proc legalize_new {new_names} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source $::env(FLOW_DIR)/padding.tcl
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {[catch {check_placement -verbose} message]} {
        utl::warn FLW 2017 "Placement check after the edits: $message"
    }
}
legalize_new $new_names

set moved 0.0
foreach inst $::eco_new {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] legal_x legal_y
    set moved [expr {max($moved, (abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu))}]
}
utl::info FLW 2018 [format "Legalization moved new cells up to %.1f um." $moved]

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------
# Each joins the branch that a listed cell had before the edits, the one
# nearest to it that has room under the fanout limit of 8 and is no held
# trunk; registers of its own bank come first. With no room anywhere it
# joins the nearest branch, and the repair splits the net.
proc tree_branch {iterm pin cells full} {
    set block [ord::get_db_block]
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_distance 0
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $::tree_nets "$name/$pin"]} {
            continue
        }
        set net [$block findNet [dict get $::tree_nets "$name/$pin"]]
        if {$net eq "NULL" || [is_trunk $net] || (!$full && [sinks $net] >= 8)} {
            continue
        }
        lassign [$inst getLocation] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc join_tree {tree} {
    lassign $tree iterm pin own others
    set inst_name [[$iterm getInst] getName]
    lassign [tree_branch $iterm $pin $own 0] net distance
    if {$net eq "NULL"} {
        lassign [tree_branch $iterm $pin $others 0] net distance
    }
    if {$net eq "NULL"} {
        lassign [tree_branch $iterm $pin [concat $own $others] 1] net distance
        if {$net eq "NULL"} {
            utl::error FLW 2019 "No branch for $inst_name/$pin."
        }
        utl::warn FLW 2024 "No branch with room for $inst_name/$pin, [$net getName] taken."
    }
    $iterm connect $net
    return $distance
}

# A new register on a clock branch moves to the middle of that branch's
# registers, since a long leaf wire on a gate's output breaks the clock
# slew sooner than the repair can mend the data wires that grow instead.
set moved_registers 0
foreach tree $::eco_trees {
    lassign $tree iterm pin
    if {$pin ne "CLK"} {
        continue
    }
    set inst [$iterm getInst]
    set distance [join_tree $tree]
    if {![string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
        utl::info FLW 2020 [format "%s/CLK on %s, %.1f um from its branch" [$inst getName] \
            [[$iterm getNet] getName] [expr {$distance / double($dbu)}]]
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [[$iterm getNet] getITerms] {
        set cell [$other getInst]
        if {[$other isInputSignal] && ![dict exists $new_names [$cell getName]]} {
            lassign [$cell getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        incr moved_registers
    }
    utl::info FLW 2020 [format "%s/CLK on %s, %.1f um from its branch before the move" [$inst getName] \
        [[$iterm getNet] getName] [expr {$distance / double($dbu)}]]
}
if {$moved_registers > 0} {
    legalize_new $new_names
}

foreach tree $::eco_trees {
    lassign $tree iterm pin
    if {$pin eq "CLK"} {
        continue
    }
    set distance [join_tree $tree]
    utl::info FLW 2020 [format "%s/%s on %s, %.1f um from its branch" [[$iterm getInst] getName] $pin \
        [[$iterm getNet] getName] [expr {$distance / double($dbu)}]]
}
global_connect

# ----------------------------------------------------------------------------
# Copy of a new clock gate
# ----------------------------------------------------------------------------
# sg13g2_slgcp_1 alone drove the 8 registers of stage_drm_mode at 284 ps
# against the clock-pin slew limit of 150 ps (run 49). A sg13g2_buf_8 behind
# the gate, as the release's flow puts one behind each gate with more than
# one load, made the net between gate and buffer a clock trunk, which the
# release routes first on Metal4 and Metal5 under the trunk rule and the
# ECO's held route does not (run 52: one trunk without the rule, 5 um on
# Metal3). So a gate with more than four registers gets a copy with the
# same inputs, named with _1, and each drives the half of the registers on
# its side. The copy's tree pins join branches as the gate's did.
set gate_copies 0
foreach inst $::eco_new {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 4} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set half [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $half {
        lassign $load x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_1"]
    $copy setLocation [expr {round($sum_x / [llength $half])}] [expr {round($sum_y / [llength $half])}]
    $copy setPlacementStatus PLACED
    $copy setSourceType NETLIST
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set copy_iterm [$copy findITerm $pin]
        set joined 0
        foreach tree $::eco_trees {
            if {[lindex $tree 0] eq $iterm} {
                join_tree [lreplace $tree 0 0 $copy_iterm]
                set joined 1
                break
            }
        }
        if {!$joined} {
            $copy_iterm connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block "[$inst getName]_net_1"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $half {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::eco_new $copy
    dict set new_names [$copy getName] 1
    incr gate_copies
    utl::info FLW 2028 "Clock gate [$inst getName]: [$copy getName] drives [llength $half] of its\
        [llength $loads] registers."
}
if {$gate_copies > 0} {
    global_connect
    legalize_new $new_names
}

# ----------------------------------------------------------------------------
# Buffers on the new nets
# ----------------------------------------------------------------------------
# The copied cones come without synthesis's buffers (a nand2_1 drove 47
# loads over 140 x 80 um), and a repair after the route lengthened their
# paths by chains of buf_1 on wires routed without them. The new and
# rewired signal nets are buffered here, on the placement's estimate with a
# margin, so the first route is made once with the buffers. Every other
# net, the clock and tree nets included, is dont_touch.
stamp buffers
set pending [net_signatures $block]
set tree_names [dict create]
foreach name [dict values $::tree_nets] {
    dict set tree_names $name 1
}
set held {}
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set name [$net getName]
    set rewired [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $pending $name]}]
    if {$rewired && [$net getSigType] eq "SIGNAL" && ![is_trunk $net] && ![dict exists $tree_names $name]} {
        incr open
        continue
    }
    $net setDoNotTouch 1
    lappend held $net
}
utl::info FLW 2026 "$open nets open to the design repair."
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
foreach net $held {
    $net setDoNotTouch 0
}

# Buffers and resized cells are legalized with the new cells
set movable [dict create]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_insts $name]} {
        dict set movable $name 1
    } elseif {[dict get $release_insts $name] ne [[$inst getMaster] getName]} {
        dict set movable $name 1
        incr resized
    }
}
utl::info FLW 2027 "Design repair: [expr {[dict size $movable] - $resized - [dict size $new_names]}] cells added,\
    $resized release cells resized."
legalize_new $movable

# ----------------------------------------------------------------------------
# New cells off the held wires
# ----------------------------------------------------------------------------
# eco/eco1_access.tcl gives the reasons. The held nets are those whose
# connections, places and masters the edits left as they were.
stamp access
source [file join [file dirname [info script]] eco1_access.tcl]
set now [net_signatures $block]
set access_held {}
dict for {name pins} $now {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            lappend access_held $net
        }
    }
}
set access_new {}
foreach inst [$block getInsts] {
    if {![dict exists $release_insts [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend access_new $inst
    }
}
set access_padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= 5 || [string match "*lgcp*" [$master getName]]} {
            lappend access_padded [$master getName]
        }
    }
}
lassign [eco1_access_moves $access_new $access_held $access_padded] access_blocked access_moved access_left access_far
utl::info FLW 2029 [format "Access: %d of %d new cells had a covered pin via site or a held Metal1 wire\
    over them; %d moved, up to %.1f um (rows and sites), and %d stay." $access_blocked [llength $access_new] $access_moved \
    [expr {$access_far / double($dbu)}] $access_left]
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 2030 "Placement check after the moves off the held wires: $message"
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
stamp wires
set after [net_signatures $block]
set touched 0
set touched_trunks {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[is_trunk $net]} {
        lappend touched_trunks $name
        continue
    }
    incr touched
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $touched_trunks] > 0} {
    utl::error FLW 2021 "The edits changed [llength $touched_trunks] clock trunk nets: [lrange $touched_trunks 0 9]"
}

set added_cells 0
set removed_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $release_insts [$inst getName]]} {
        incr added_cells
    }
}
set removed_cells [expr {[dict size $release_insts] + $added_cells - [llength [$block getInsts]]}]
utl::info FLW 2022 "ECO cells: $added_cells added, $removed_cells removed; wires removed on $touched nets."

# A whole global route makes the guides, since the resizer stopped with
# RSZ-0074 inside an incremental one
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route_setup.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

# ----------------------------------------------------------------------------
# Hand-off to the held route
# ----------------------------------------------------------------------------
# eco1_route.tcl routes the nets without wires in a session of its own
stamp written
set stem $::env(RESULTS_DIR)/$::env(ECO1_HANDOFF)
orfs_write_db $stem.odb
write_def $stem.def
write_guides $stem.guide
