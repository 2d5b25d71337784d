# ----------------------------------------------------------------------------
# worst_paths.tcl : worst setup and hold paths of one session
# ----------------------------------------------------------------------------

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# ============================================================================
# Design
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

# ============================================================================
# Worst paths
# ============================================================================

# One path an endpoint. The worst of each path group are gathered, so the
# worst of the whole design are among them.
set count $::env(CHECK_COUNT)

set table [open $out_dir/worst_paths.tsv w]
puts $table [join {check rank slack_ps startpoint endpoint clock} \t]
foreach {check side} {setup max hold min} {
    set rows {}
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        set clock [get_property $path endpoint_clock]
        set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
        lappend rows [list $slack [get_full_name [get_property $path startpoint]] \
                          [get_full_name [get_property $path endpoint]] $clock_name]
    }

    set rank 0
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        lassign $row slack start end clock_name
        puts $table [join [list $check [incr rank] [format %.2f $slack] $start $end $clock_name] \t]
    }
}
close $table
