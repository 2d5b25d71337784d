# ----------------------------------------------------------------------------
# grade_ends.tcl : every failing end of a saved layout at one grade
# ----------------------------------------------------------------------------

foreach name {GRADE_DB GRADE_SPEF GRADE_LIBS GRADE_SDC GRADE_OUT CORE_PERIOD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "grade_ends: $name is not set"
    }
}
foreach file [concat $::env(GRADE_DB) $::env(GRADE_SPEF) $::env(GRADE_LIBS) $::env(GRADE_SDC)] {
    if {![file readable $file]} {
        error "grade_ends: cannot read $file"
    }
}

# ============================================================================
# Design and parasitics
# ============================================================================

suppress_message STA 1212
foreach lib $::env(GRADE_LIBS) {
    read_liberty $lib
}
read_db $::env(GRADE_DB)

read_spef $::env(GRADE_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(GRADE_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# ============================================================================
# Failing ends
# ============================================================================

set out [open $::env(GRADE_OUT) w]
puts $out "check\tslack_ps\tstartpoint\tendpoint\tlaunch\tcapture"
set total 0
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    foreach end $ends {
        set launch  [sta::get_property $end startpoint_clock]
        set capture [sta::get_property $end endpoint_clock]
        puts $out [join [list $check [format %.2f [sta::get_property $end slack]] \
            [get_full_name [sta::get_property $end startpoint]] [get_full_name [sta::get_property $end endpoint]] \
            [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] \
            [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}]] \t]
        incr total
    }
    puts "grade_ends: $check [llength $ends] failing ends"
    report_worst_slack -$delay -digits 2
}
close $out
puts "grade_ends: wrote $total ends to $::env(GRADE_OUT)"
