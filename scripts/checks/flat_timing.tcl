# ----------------------------------------------------------------------------
# flat_timing.tcl : one mode and corner of the flat design
# ----------------------------------------------------------------------------

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# ============================================================================
# Design
# ============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

# ============================================================================
# Port budget references, level session only
# ============================================================================

# The words each at_mean_arrival call of the SDC returns at this level, with
# the reference pin by name, for the flat session to read in its place
if {[info exists ::env(CHECK_REFERENCES)]} {
    set table [open $::env(CHECK_REFERENCES) w]
    puts $table [join {clock corner reference_pin arrival_ps words} \t]
    foreach clock $::env(CHECK_REFERENCE_CLOCKS) {
        set words [at_mean_arrival $clock]
        set name ""
        set arrival ""
        if {[dict exists $words -reference_pin]} {
            set pin [dict get $words -reference_pin]
            set name [get_full_name $pin]
            dict set words -reference_pin $name
            set arrival [format %.2f [expr {([get_property $pin arrival_min_rise]
                                             + [get_property $pin arrival_max_rise]) / 2}]]
        }
        puts $table [join [list $clock $::env(CHECK_CORNER) $name $arrival [list $words]] \t]
    }
    close $table
    exit
}

# ============================================================================
# Slack
# ============================================================================

set summary [open $out_dir/summary.txt w]
puts $summary "setup_wns [sta::worst_slack -max]"
puts $summary "setup_tns [sta::total_negative_slack -max]"
puts $summary "hold_wns [sta::worst_slack -min]"
puts $summary "hold_tns [sta::total_negative_slack -min]"
puts $summary "clocks [llength [all_clocks]]"
puts $summary "registers [llength [all_registers -cells]]"
close $summary

report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} >> $out_dir/hold.rpt

if {$::env(CHECK_DETAIL) eq "0"} {
    exit
}

# ============================================================================
# Clock arrival at every register and memory clock pin
# ============================================================================

proc pin_named {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq $port} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no pin $port"
}

set memories [get_cells -hierarchical -filter "is_memory == true"]
set csv [open $out_dir/clock_pins.csv w]
puts $csv "clock,kind,pin,early_ps,late_ps"
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set ports [get_property $clock sources]
    set root_early [get_property [lindex $ports 0] arrival_min_rise]
    set root_late  [get_property [lindex $ports 0] arrival_max_rise]

    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] [list register $pin]
    }
    foreach cell $memories {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock] && $name in [get_name [get_property $pin clocks]]} {
                dict set sinks [get_full_name $pin] [list memory $pin]
            }
        }
    }
    dict for {full kind_pin} $sinks {
        lassign $kind_pin kind pin
        if {[get_property [get_property $pin instance] is_memory]} {
            set kind memory
        }
        set early [expr {[get_property $pin arrival_min_rise] - $root_early}]
        set late  [expr {[get_property $pin arrival_max_rise] - $root_late}]
        puts $csv [format "%s,%s,%s,%.2f,%.2f" $name $kind $full $early $late]
    }
}
close $csv

# ============================================================================
# Gray pointer buses
# ============================================================================

# Write pointer to the read side's synchronizer, read pointer to the write
# side's, bit by bit inside each partition
set buses {
    write {u_write\.write_gray_q\[(\d+)\]} {u_read.u_sync_write_gray.stage1_q}
    read  {u_read\.read_gray_q\[(\d+)\]}   {u_write.u_sync_read_gray.stage1_q}
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}

set csv [open $out_dir/gray_bits.csv w]
puts $csv "partition,bus,bit,launch,capture,clock_late_ps,data_early_ps,data_late_ps"
dict for {full cell} $registers {
    foreach {bus launch_pattern capture_stem} $buses {
        if {![regexp "^(?:(.*)/)?${launch_pattern}(.*)\$" $full -> partition bit suffix]} {
            continue
        }
        set prefix [expr {$partition eq "" ? "" : "$partition/"}]
        set capture_name "$prefix$capture_stem\[$bit\]$suffix"
        if {![dict exists $registers $capture_name]} {
            puts $csv [format "%s,%s,%s,%s,%s,,," $partition $bus $bit $full $capture_name]
            continue
        }
        set clock_pin [pin_named $cell CLK]
        set data_pin  [pin_named [dict get $registers $capture_name] D]
        puts $csv [format "%s,%s,%s,%s,%s,%.2f,%.2f,%.2f" $partition $bus $bit $full $capture_name \
            [get_property $clock_pin arrival_max_rise] \
            [get_property $data_pin arrival_min] [get_property $data_pin arrival_max]]
    }
}
close $csv
