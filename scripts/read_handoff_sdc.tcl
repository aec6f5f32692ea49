# ============================================================================
# read_handoff_sdc.tcl : constraints of one SDC as the timer holds them
# ============================================================================
# Usage: HANDOFF_ODB=... HANDOFF_CORNER=... HANDOFF_LIBS="..." HANDOFF_PARASITICS=...
#        HANDOFF_READ=project|handoff HANDOFF_SDC=... HANDOFF_DUMP=out.sdc
#        openroad -exit -no_init scripts/read_handoff_sdc.tcl

source [file join [file dirname [info script]] handoff_corner.tcl]

foreach name {HANDOFF_READ HANDOFF_SDC HANDOFF_DUMP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        handoff_fail "$name is not set"
    }
}
set sdc $::env(HANDOFF_SDC)
if {![file exists $sdc]} {
    handoff_fail "missing $sdc"
}

# A hand-off file must stand alone, so it may neither source a file nor
# define a command. Both are refused once the corner is loaded.
if {$::env(HANDOFF_READ) eq "handoff"} {
    rename ::source ::refused_source
    proc ::source {args} {
        error "source [lindex $args end] is refused in a hand-off SDC"
    }
    rename ::proc ::refused_proc
    ::refused_proc ::proc {name args} {
        error "proc $name is refused in a hand-off SDC"
    }
} elseif {$::env(HANDOFF_READ) ne "project"} {
    handoff_fail "HANDOFF_READ is $::env(HANDOFF_READ), not project or handoff"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    handoff_fail "$sdc: $message"
}
if {$::env(HANDOFF_READ) eq "handoff" && [info commands ::at_mean_arrival] ne ""} {
    handoff_fail "$sdc defined at_mean_arrival"
}

write_sdc -no_timestamp $::env(HANDOFF_DUMP)
puts "HANDOFF SDC read: $sdc ($::env(HANDOFF_READ)) at $corner"
exit 0
