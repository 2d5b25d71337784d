# ----------------------------------------------------------------------------
# mean_arrival.tcl : port budget references of one mode, every corner
# ----------------------------------------------------------------------------

set corners $::env(HANDOFF_CORNERS)
set sdc     $::env(HANDOFF_SDC)

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The helper measures the tree only once it is flagged as built, and picks
# the register nearest the mean at every loaded corner at once
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clocks
set clocks {}
set file [open $sdc]
foreach line [split [read $file] \n] {
    if {[string match "#*" [string trimleft $line]]} {
        continue
    }
    foreach {call clock} [regexp -all -inline {\[\s*at_mean_arrival\s+([\w.-]+)\s*\]} $line] {
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
}
close $file

# References, each with the mean it stands for and its own arrival, midway
# between early and late as the helper counts it
set table [open $::env(HANDOFF_REFERENCES) w]
puts $table [join {clock reference_pin corner mean_ps pin_ps} \t]
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
        error "$clock has no reference pin: is its tree built?"
    }
    set pin [dict get $words -reference_pin]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
            error "no rising arrival of $clock at [get_full_name $pin] in $corner"
        }
        set arrival [expr {($early + $late) / 2}]
        puts $table [join [list $clock [get_full_name $pin] $corner [format %.1f $mean] [format %.1f $arrival]] \t]
    }
}
close $table

puts "mean_arrival: done"
