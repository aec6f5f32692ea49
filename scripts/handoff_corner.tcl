# ============================================================================
# handoff_corner.tcl : one timing corner of a database
# ============================================================================
# Sourced by write_handoff_sdc.tcl and read_handoff_sdc.tcl. HANDOFF_PARASITICS
# is the flow's SPEF, scaled here as sign-off scales its extraction (1.12 at
# the slow corner, 0.88 at the fast one), or "placement" for estimates from a
# database before routing, or "none".

proc handoff_fail {message} {
    puts "HANDOFF SDC FAIL: $message"
    exit 1
}

foreach name {HANDOFF_ODB HANDOFF_CORNER HANDOFF_LIBS HANDOFF_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        handoff_fail "$name is not set"
    }
}
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow typ fast}} {
    handoff_fail "unknown corner $corner"
}
set parasitics $::env(HANDOFF_PARASITICS)
set inputs [list $::env(HANDOFF_ODB) {*}$::env(HANDOFF_LIBS)]
if {$parasitics ni {placement none}} {
    lappend inputs $parasitics
}
foreach path $inputs {
    if {![file exists $path]} {
        handoff_fail "missing $path"
    }
}

# Corner
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Parasitics
if {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
} elseif {$parasitics ne "none"} {
    set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    if {$cap_scale != 1.0} {
        set input [open $parasitics]
        set text [read $input]
        close $input
        if {![regsub {\*C_UNIT\s+1\s+PF} $text "*C_UNIT $cap_scale PF" text]} {
            handoff_fail "no *C_UNIT 1 PF line in $parasitics"
        }
        set output [file tempfile scaled /tmp/handoff_scaled.spef]
        puts -nonewline $output $text
        close $output
        unset text
        read_spef $scaled
        file delete $scaled
    } else {
        read_spef $parasitics
    }
}
