# ----------------------------------------------------------------------------
# scan_in_paths.tcl : worst setup and hold from each scan input port
# ----------------------------------------------------------------------------

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# ============================================================================
# Design
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

# ============================================================================
# One path a port and check
# ============================================================================

set table [open $out_dir/port_paths.tsv w]
puts $table [join {check port slack_ps arrival_ps required_ps clock_ps endpoint} \t]
foreach port [lsort -dictionary [lmap port [get_ports $::env(CHECK_PORTS)] {get_full_name $port}]] {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts $table [join [list $check $port - - - - -] \t]
            continue
        }
        set path [lindex $paths 0]
        puts $table [join [list $check $port [format %.2f [get_property $path slack]] \
                               [format %.2f [sta::time_sta_ui [$path data_arrival_time]]] \
                               [format %.2f [sta::time_sta_ui [$path required]]] \
                               [format %.2f [sta::time_sta_ui [$path target_clk_arrival]]] \
                               [get_full_name [get_property $path endpoint]]] \t]
    }
}
close $table
