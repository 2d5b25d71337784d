# ----------------------------------------------------------------------------
# hold_paths.tcl : hold paths behind hold cells, one mode at FF
# ----------------------------------------------------------------------------

set out_dir  $::env(REPAIR_OUT)
set database $::env(REPAIR_RESULTS)/6_final.odb
set mode     $::env(REPAIR_MODE)

foreach file [list $database $::env(REPAIR_SPEF) $::env(REPAIR_SDC) $out_dir/ends.tsv] {
    if {![file readable $file]} {
        error "hold_paths: cannot read $file"
    }
}

# ============================================================================
# Design at the fast corner
# ============================================================================

foreach lib $::env(REPAIR_LIBS) {
    read_liberty $lib
}
read_db $database

# Port budgets count from the mean clock arrival, so the wires come first
read_spef $::env(REPAIR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Each end behind a hold cell
# ============================================================================

# The worst hold path to the end, the delay of the hold cells and of all
# repair cells on it, and the clock arrivals at its start and end
set ends [open $out_dir/ends.tsv]
gets $ends header
set paths_file [open $out_dir/hold_paths_$mode.tsv w]
puts $paths_file [join {end startpoint slack_ps hold_delay_ps repair_delay_ps launch_clock_ps capture_clock_ps} \t]
set timed 0
while {[gets $ends line] >= 0} {
    lassign [split $line \t] tree end depth hold_cells chain
    if {$hold_cells == 0 || ![regexp {/} $end]} {
        continue
    }
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
        error "hold_paths: no pin $end in the timing graph"
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path eq ""} {
        continue
    }
    set repair_cells [split $chain ,]
    set hold_delay 0.0
    set repair_delay 0.0
    set previous ""
    set points [get_property $path points]
    foreach point $points {
        set point_pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(.*)/Y$} $point_pin -> cell] && [lindex $previous 0] eq "$cell/A" && $cell in $repair_cells} {
            set delay [expr {$arrival - [lindex $previous 1]}]
            set repair_delay [expr {$repair_delay + $delay}]
            if {[string match hold* $cell]} {
                set hold_delay [expr {$hold_delay + $delay}]
            }
        }
        set previous [list $point_pin $arrival]
    }
    set launch [get_property [lindex $points 0] arrival]
    set clock_pin [get_property $path endpoint_clock_pin]
    set capture [expr {$clock_pin eq "NULL" || $clock_pin eq "" ? "-" :
                       [format %.1f [get_property $clock_pin arrival_max_rise]]}]
    puts $paths_file [join [list $end [get_full_name [get_property $path startpoint]] \
        [format %.1f [get_property $path slack]] [format %.1f $hold_delay] [format %.1f $repair_delay] \
        [format %.1f $launch] $capture] \t]
    incr timed
}
close $ends
close $paths_file
if {$timed == 0} {
    error "hold_paths: no hold path was timed in mode $mode"
}
puts "hold_paths: $timed hold paths timed in mode $mode"
