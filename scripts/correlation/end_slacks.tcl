# ----------------------------------------------------------------------------
# end_slacks.tcl : every end's slack on a layout's own parasitics
# ----------------------------------------------------------------------------

foreach name {CORRELATION_DB CORRELATION_LIBS CORRELATION_SDC CORRELATION_RC CORRELATION_PARASITICS CORRELATION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "end_slacks: $name is not set"
    }
}
set settings [expr {[info exists ::env(CORRELATION_SETTINGS)] ? $::env(CORRELATION_SETTINGS) : ""}]
set spef     [expr {[info exists ::env(CORRELATION_SPEF)] ? $::env(CORRELATION_SPEF) : ""}]
foreach file [concat $::env(CORRELATION_DB) $::env(CORRELATION_LIBS) $::env(CORRELATION_SDC) $::env(CORRELATION_RC) $settings $spef] {
    if {![file readable $file]} {
        error "end_slacks: cannot read $file"
    }
}

# ============================================================================
# Design and constraints
# ============================================================================

suppress_message STA 1212
foreach lib $::env(CORRELATION_LIBS) {
    read_liberty $lib
}
read_db $::env(CORRELATION_DB)

# Sign-off's effective constraints are written in ns. They hold the port
# budgets' reference registers as sign-off chose them, so only the wires
# and the timer differ from sign-off's run.
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $::env(CORRELATION_SDC)
set_cmd_units -time ps
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ============================================================================
# Parasitics
# ============================================================================

# The platform's wire values, then the estimate settings under test
source $::env(CORRELATION_RC)
foreach file $settings {
    source $file
}

switch $::env(CORRELATION_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    spef {
        if {$spef eq ""} {
            error "end_slacks: CORRELATION_SPEF is not set"
        }
        if {[lindex [exec grep -m1 DIVIDER $spef] 1] ne "/"} {
            error "end_slacks: $spef divides names otherwise than by /"
        }
        read_spef $spef
    }
    default {
        error "end_slacks: unknown parasitics $::env(CORRELATION_PARASITICS)"
    }
}

# ============================================================================
# Ends
# ============================================================================

proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

set out [open $::env(CORRELATION_OUT) w]
puts $out "side\tslack_ps\tendpoint\tstartpoint\tlaunch\tcapture"
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
        puts $out [join [list $side [format %.3f [get_property $end slack]] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]] \t]
    }
    puts "end_slacks: $side [llength $ends] ends"
    report_worst_slack -$side -digits 1
}
close $out
