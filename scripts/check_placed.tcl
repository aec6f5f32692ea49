# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed database
# ============================================================================

read_db $::env(PLACED_ODB)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

set block    [ord::get_db_block]
set failures 0

# Macros: fixed, inside the core, on the grid, apart
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts "FAIL  macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL  macro $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "FAIL  macro $name is off the manufacturing grid"
        incr failures
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set one [[lindex $macros $i] getBBox]
        set two [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            puts "FAIL  macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr failures
        }
    }
}
puts "      [llength $macros] macros"

# Supplies: every supply pin on a net, each net in one piece
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    puts "FAIL  $loose supply pins are on no net"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL  check_power_grid -net $net: $message"
        incr failures
    }
}

# Constraints: every name matched, every endpoint and input constrained
proc bounded_by_reset {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return 0
    }
    set ends [find_timing_paths -to $pin -path_delay max -unconstrained -group_path_count 100 -endpoint_path_count 100]
    if {![llength $ends]} {
        return 0
    }
    foreach end $ends {
        set start [get_full_name [[[$end path] start_path] pin]]
        if {![$end is_path_delay] || $start ni $::env(ASYNCHRONOUS_INPUTS)} {
            return 0
        }
    }
    return 1
}

sta::redirect_string_begin
source $::env(SDC)
check_setup -verbose
set text [sta::redirect_string_end]
puts $text

set heading ""
foreach line [split $text "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        puts "FAIL  $line"
        incr failures
    }
    if {[regexp {There (?:are|is) \d+ (.*)\.$} $line -> heading]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || $heading eq ""} {
        set heading ""
        continue
    }

    # Asynchronous resets are bounded by set_max_delay in place of an input delay
    if {[string match "*missing set_input_delay*" $heading] && $name in $::env(ASYNCHRONOUS_INPUTS)} {
        continue
    }

    # A synchronizer input driven only by an asynchronous reset is timed by
    # that reset's set_max_delay. check_setup still lists it because the
    # path starts unclocked, so the endpoint passes only if every path to it
    # is such a path delay.
    if {[string match "*unconstrained endpoint*" $heading] && [bounded_by_reset $name]} {
        puts "NOTE  $name is timed by a path delay from an asynchronous reset"
        continue
    }

    # A scan output that is still tied low has no path until the chains are stitched
    set port [$block findBTerm $name]
    if {[string match "*unconstrained endpoints*" $heading] && $port ne "NULL" && [string match "scan_out*" $name]} {
        set drivers [lmap iterm [[$port getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
        if {[llength $drivers] && [llength [lsearch -all -inline -not $drivers *tie*]] == 0} {
            puts "NOTE  $name is tied low: chains not stitched"
            continue
        }
    }
    puts "FAIL  $heading: $name"
    incr failures
}

puts [expr {$failures ? "PLACED FAIL: $failures" : "PLACED PASS"}]
exit [expr {$failures ? 1 : 0}]
