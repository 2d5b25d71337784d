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

# A clock's rising arrival at a pin, midway between early and late, as
# sign-off's timer counts it
proc clock_arrival {clock pin corner} {
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising arrival of $clock at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2}]
}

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

# The mean is sign-off's, where the SDC sourced its procedures
set rows [list [join {clock reference_pin corner mean_ps pin_ps} \t]]
dict for {clock pins} $references {
    set mean -
    if {[info commands mean_clock_arrival] ne ""} {
        set mean [format %.2f [mean_clock_arrival $clock]]
    }
    foreach pin [dict keys $pins] {
        set arrival [clock_arrival $clock [get_pins $pin] $corner]
        lappend rows [join [list $clock $pin $corner $mean [format %.2f $arrival]] \t]
    }
}
if {[llength $rows] == 1} {
    puts "mean_arrival: $sdc has no budget with a reference pin"
}

set file [open $table w]
puts $file [join $rows \n]
close $file

# ============================================================================
# Registers behind the output ports
# ============================================================================

# The register that launches the worst setup path to each listed port, and
# its clock's arrival there, for the per-register budgets of the hand-off
if {[info exists ::env(HANDOFF_PORT_REGISTERS)]} {
    set ports [get_ports $::env(HANDOFF_PORT_REGISTERS)]
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count [expr {2 * [llength $ports]}] \
                   -endpoint_path_count 1]

    # The paths are read out before any arrival is asked for, since a report
    # between two reads of a path has crashed the timer. A path starts at the
    # register's output, and the kit's registers are clocked at CLK.
    set starts {}
    foreach path $paths {
        set output [get_property $path startpoint]
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $output]]/CLK]
        if {![llength $clock_pin]} {
            error "[get_full_name $output] has no register clock pin CLK in $corner"
        }
        lappend starts [list [get_full_name [get_property $path endpoint]] [get_full_name $clock_pin] \
                             [get_name [get_property $path startpoint_clock]]]
    }
    set launches [list [join {port register_pin clock arrival_ps} \t]]
    foreach start $starts {
        lassign $start port pin clock
        set arrival [clock_arrival $clock [get_pins $pin] $corner]
        lappend launches [join [list $port $pin $clock [format %.2f $arrival]] \t]
    }
    set file [open $table.ports w]
    puts $file [join $launches \n]
    close $file
    puts "mean_arrival: $corner [expr {[llength $launches] - 1}] of [llength $ports] ports with a launching register"
}

puts "mean_arrival: $corner [expr {[llength $rows] - 1}] reference pins"
puts "mean_arrival: done"
