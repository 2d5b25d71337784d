# ----------------------------------------------------------------------------
# mean_arrival.tcl : port budget references of one mode and corner
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set sdc    $::env(HANDOFF_SDC)
set table  $::env(HANDOFF_REFERENCES)

# The kit's cell libraries give timing groups from outputs, which the timer
# skips with a warning at every read
suppress_message STA 1212

# ============================================================================
# Views of one corner
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty -corner $corner $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# ============================================================================
# Constraints
# ============================================================================

# The parasitics are read before the constraints, because the helper measures
# the tree while the SDC is read, and again after them, because a load set
# after the first read is timed wrongly until the second
read_spef -corner $corner $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner $corner $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

write_sdc -no_timestamp -digits 6 $table.sdc

# ============================================================================
# References
# ============================================================================

# Each clock's reference pins, from the budgets as the timer holds them
set references {}
set file [open $table.sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> direction clock pin]} {
        dict set references $clock $pin 1
    }
}
close $file

# The mean is the helper's, where the SDC sourced it. Each pin's arrival is
# taken midway between early and late, as the helper counts it.
set rows [list [join {clock reference_pin corner mean_ps pin_ps} \t]]
dict for {clock pins} $references {
    set mean -
    if {[info commands mean_clock_arrival] ne ""} {
        set mean [format %.2f [mean_clock_arrival $clock]]
    }
    foreach pin [dict keys $pins] {
        with_output_to_variable report [list report_arrival -digits 3 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
            error "no rising arrival of $clock at $pin in $corner"
        }
        lappend rows [join [list $clock $pin $corner $mean [format %.2f [expr {($early + $late) / 2}]]] \t]
    }
}
if {[llength $rows] == 1} {
    puts "mean_arrival: $sdc has no budget with a reference pin"
}

set file [open $table w]
puts $file [join $rows \n]
close $file

puts "mean_arrival: $corner [expr {[llength $rows] - 1}] reference pins"
puts "mean_arrival: done"
