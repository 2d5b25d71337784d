# ----------------------------------------------------------------------------
# cts_finish.tcl : SRAM clock pins onto the leaf trees, then repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The delay lines are balanced on estimates that follow the extraction
# rules; the platform's wire values read the core trunk tens of ps late
source $::env(ESTIMATE_RULES_TCL)

# ============================================================================
# Partitions
# ============================================================================

# Each partition's core_clk pin hangs straight on its tap, so the tap's
# registers are clocked a little before the partition's own, by about the
# partition's internal latency less the leaf tree's
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdp_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> byte]} {
        [$inst findITerm core_clk] connect [[[$block findInst core_tap_$byte] findITerm Y] getNet]
    }
}

# ============================================================================
# Delay lines
# ============================================================================

# The capture SRAMs and the CSR registers are each fed by a delay line that
# is lengthened until they are clocked, on average, with the top's core
# registers. Each stage is a buffer beside the line's first cell.
# With both corners loaded, the late arrival is the slow corner's and the
# early arrival the fast corner's.
proc mean_latency {pins {arrival arrival_max_rise}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $arrival]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Puts a buffer between the first cell and the cells that it drives
proc add_delay {block first name {output Y}} {
    set feed [[$first findITerm $output] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$feed getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
}

# Takes a delay buffer out of its line again
proc remove_delay {block name} {
    set buffer [$block findInst $name]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Larger of a line's two offsets from its targets, late at the slow corner
# and early at the fast one
proc corner_offset {pins late_target early_target} {
    expr {max(abs([mean_latency $pins] - $late_target), abs([mean_latency $pins arrival_min_rise] - $early_target))}
}

# Lengthens the line until its registers' mean arrival is within 6 ps below
# the target, or, with an arrival of arrival_min_rise, as near it as
# a stage allows
proc balance {block first pins target prefix {arrival arrival_max_rise} {late_target {}}} {
    set feed [[$first findITerm Y] getNet]
    unset_dont_touch [get_nets [$feed getName]]
    foreach iterm [$feed getITerms] {
        unset_dont_touch [get_cells [[$iterm getInst] getName]]
    }
    set short [expr {$arrival eq "arrival_min_rise" ? 0.0 : 6.0}]
    set stages 0
    estimate_parasitics -placement
    set below 0.0
    while {[set mean [mean_latency $pins $arrival]] < $target - $short && $stages < 80} {
        set below [expr {$target - $mean}]
        add_delay $block $first ${prefix}_$stages
        incr stages
        estimate_parasitics -placement
    }

    # Balanced at FF, the last stage goes again if the line came nearer
    # the target without it
    if {$arrival eq "arrival_min_rise" && $stages > 0 && $late_target eq ""
        && [mean_latency $pins $arrival] - $target > $below} {
        incr stages -1
        remove_delay $block ${prefix}_$stages
        estimate_parasitics -placement
    }

    # Given the slow corner's target too, a stage's delay is coarse against
    # the corners' spread, so the last stage takes the buffer size that
    # leaves the smaller of the two offsets, and goes again if the line
    # comes nearer both targets without it
    if {$late_target ne "" && $stages > 0} {
        set last [$block findInst ${prefix}_[expr {$stages - 1}]]
        set best_master [$last getMaster]
        set best [corner_offset $pins $late_target $target]
        foreach name $::env(CLOCK_DELAY_SIZES) {
            $last swapMaster [[ord::get_db] findMaster $name]
            estimate_parasitics -placement
            if {[set offset [corner_offset $pins $late_target $target]] < $best} {
                set best $offset
                set best_master [$last getMaster]
            }
        }
        $last swapMaster $best_master
        incr stages -1
        remove_delay $block ${prefix}_$stages
        estimate_parasitics -placement
        if {[corner_offset $pins $late_target $target] >= $best} {
            add_delay $block $first ${prefix}_$stages
            [$block findInst ${prefix}_$stages] swapMaster $best_master
            incr stages
            estimate_parasitics -placement
        }
        puts [format "cts_finish: %s ends on %s, %.1f ps from both corners' targets" \
            $prefix [expr {$stages > 0 ? [$best_master getName] : "no stage"}] \
            [corner_offset $pins $late_target $target]]
    }
    puts [format "cts_finish: %s at %.1f ps (%s) after %d delay buffers, against %.1f ps" \
        $prefix [mean_latency $pins $arrival] $arrival $stages $target]
}

# ============================================================================
# Port registers of device 0
# ============================================================================

# The controller clocks both devices' read ports from one mean arrival. The
# gated branches of device 0's port registers hang on the taps of the
# trunk's west half and were clocked about 6 ps before device 1's at SS
# (release run R113), which also left the top's mean 10.7 ps before release
# 1.2's. Each of device 0's port gates takes a delay buffer behind its
# output, in the size that brings them least past device 1's, while their
# latest register stays CLOCK_PORT_HEADROOM inside the insertion limit on
# this estimate, which read the registers about 9 ps earlier than sign-off's
# extraction in R113.
proc port_register_pins {device} {
    set pins {}
    foreach pin [register_clock_pins core_clk] {
        if {[string match "u_output_${device}.g_byte*" [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc latest_latency {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

estimate_parasitics -placement
set port_pins_0 [port_register_pins 0]
set port_pins_1 [port_register_pins 1]
set port_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match "u_output_0.g_byte*" [$inst getName]]} {
        lappend port_gates $inst
    }
}
set port_limit [expr {$::env(CLOCK_INSERTION_LIMIT) - $::env(CLOCK_PORT_HEADROOM)}]
proc port_stage_name {stage gate} {
    return port_delay_${stage}_[string map {. _ \\ {} [ _ ] _} [$gate getName]]
}

# Cost of device 0's port registers against device 1's: the offset where
# they are no earlier, 1000 ps more than their lead where they are earlier,
# and a large figure where device 0's latest port register passes the limit
proc port_offset {pins_0 pins_1 limit} {
    if {[latest_latency $pins_0] > $limit} {
        return 1e9
    }
    set offset [expr {[mean_latency $pins_0] - [mean_latency $pins_1]}]
    return [expr {$offset >= 0.0 ? $offset : 1000.0 - $offset}]
}

puts [format "cts_finish: port registers of device 0 at %.1f ps (latest %.1f), of device 1 at %.1f ps, %d gates" \
    [mean_latency $port_pins_0] [latest_latency $port_pins_0] [mean_latency $port_pins_1] [llength $port_gates]]

# The gates first take the size, of CLOCK_PORT_GATE_SIZES, that brings
# device 0's port registers least past device 1's within the limit (or, if
# none reaches them, nearest), since a buffer stage adds 12 ps or more
set best_gate [[lindex $port_gates 0] getMaster]
set best [port_offset $port_pins_0 $port_pins_1 $port_limit]
foreach size $::env(CLOCK_PORT_GATE_SIZES) {
    foreach gate $port_gates {
        $gate swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    set offset [port_offset $port_pins_0 $port_pins_1 $port_limit]
    puts [format "cts_finish: port gates in %s: device 0 at %.1f ps (latest %.1f), %.1f ps from device 1" \
        $size [mean_latency $port_pins_0] [latest_latency $port_pins_0] \
        [expr {[mean_latency $port_pins_0] - [mean_latency $port_pins_1]}]]
    if {$offset < $best} {
        set best $offset
        set best_gate [[ord::get_db] findMaster $size]
    }
}
foreach gate $port_gates {
    $gate swapMaster $best_gate
}
estimate_parasitics -placement

# A stage goes in, in the size that brings device 0's port registers
# least past device 1's within the limit (or, if none reaches them,
# nearest), and stays only if that is better than without it
set port_stages 0
while {[mean_latency $port_pins_0] < [mean_latency $port_pins_1] && $port_stages < 4} {
    set before [port_offset $port_pins_0 $port_pins_1 $port_limit]
    foreach gate $port_gates {
        add_delay $block $gate [port_stage_name $port_stages $gate] GCLK
    }
    set best_size ""
    set best $before
    foreach size $::env(CLOCK_DELAY_SIZES) {
        foreach gate $port_gates {
            [$block findInst [port_stage_name $port_stages $gate]] swapMaster [[ord::get_db] findMaster $size]
        }
        estimate_parasitics -placement
        set offset [port_offset $port_pins_0 $port_pins_1 $port_limit]
        puts [format "cts_finish: port stage %d in %s: device 0 at %.1f ps (latest %.1f), %.1f ps from device 1" \
            $port_stages $size [mean_latency $port_pins_0] [latest_latency $port_pins_0] \
            [expr {[mean_latency $port_pins_0] - [mean_latency $port_pins_1]}]]
        if {$offset < $best} {
            set best $offset
            set best_size $size
        }
    }
    if {$best_size eq ""} {
        foreach gate $port_gates {
            remove_delay $block [port_stage_name $port_stages $gate]
        }
        estimate_parasitics -placement
        break
    }
    foreach gate $port_gates {
        [$block findInst [port_stage_name $port_stages $gate]] swapMaster [[ord::get_db] findMaster $best_size]
    }
    estimate_parasitics -placement
    incr port_stages
}
puts [format "cts_finish: port registers of device 0 at %.1f ps (latest %.1f, limit %.1f), of device 1 at %.1f ps, after %d stages" \
    [mean_latency $port_pins_0] [latest_latency $port_pins_0] $port_limit [mean_latency $port_pins_1] $port_stages]

set core_pins [register_clock_pins core_clk]
set core_mean [mean_latency $core_pins]

# ============================================================================
# Capture SRAM clocks
# ============================================================================

# Each SRAM takes a buffer beside its clock pin and a delay line from the
# tap of its column
set sram_buffer [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
set lane_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdp_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> byte]} {
        dict set lane_edges $byte [[$inst getBBox] xMax]
    }
}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set byte 0
    while {$byte < 7 && $pin_x > [dict get $lane_edges $byte]} {
        incr byte
    }
    set tap [$block findInst core_tap_$byte]

    set name [string map {/ _ . _ \\ {} [ _ ] _} [$inst getName]]
    set line [odb::dbInst_create $block $sram_buffer ${name}_clock_line]
    [$line findITerm A] connect [[$tap findITerm Y] getNet]
    [$line findITerm Y] connect [odb::dbNet_create $block ${name}_clock_line_out]
    [[$line findITerm Y] getNet] setSigType CLOCK
    $line setLocation {*}[$tap getLocation]
    $line setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $sram_buffer ${name}_clock]
    [$buffer findITerm A] connect [[$line findITerm Y] getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_clock_out]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    $pin connect [[$buffer findITerm Y] getNet]
    set macro [$inst getBBox]
    if {2 * $pin_x > [$macro xMin] + [$macro xMax]} {
        $buffer setLocation [expr {$pin_x + round(1.5 * $dbu)}] $pin_y
    } else {
        $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth] - round(1.5 * $dbu)}] $pin_y
    }
    $buffer setPlacementStatus PLACED

    balance $block $line [get_pins -of_objects [get_nets ${name}_clock_out] -filter "direction == input"] \
        $core_mean ${name}_delay
}

# ============================================================================
# CSR balance
# ============================================================================

# The line's delay is mostly in cells, which speed up at FF more than the
# wire-bound core trunk: balanced at SS, the CSR registers were clocked
# early at FF and their paths into the core registers missed hold there.
# The line is balanced at FF instead, and its last stage stays only if it
# brings both corners nearer the core registers: on the extraction rules'
# estimate one stage too many left the CSR registers 15.4 ps late at SS,
# which moved their mean 19 ps from release 1.2's.
# The target stands CLOCK_CSR_OFFSET from the core registers, since the
# extraction reads the line 6 to 8 ps later against them than this
# estimate does (a trial at 909 ps: +1.2 ps here, +9.3 ps at SS extracted)
set csr_pins [register_clock_pins csr_clk]

# The tap of the register file's column drives its two training banks'
# gates, whose registers spread over 200 um, and the tree builder balances
# the tap's other registers to their gated trees: in release run R113 its
# 236 registers came 65 ps after the other taps' 586 at SS, and the latest,
# at 627.3 ps, passed the insertion limit that csr_clk shares with
# core_clk. A tap whose registers come more than CLOCK_CSR_TAP_SPREAD after
# the other taps' is fed instead from the latest trunk net within
# CLOCK_CSR_FEED_REACH that is early enough, through a buffer beside the tap and a delay line balanced at both
# corners to the other taps' registers.
proc csr_tap_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set hop 0} {$hop < 30 && $iterm ne "NULL"} {incr hop} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[regexp {^csr_tap_(\d+)$} [$cell getName] -> byte]} {
            return $byte
        }
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm CLK]
        }
    }
    return ""
}

set tap_pins [dict create]
foreach pin $csr_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
        continue
    }
    dict lappend tap_pins [csr_tap_of $inst] $pin
}
set trunk_drivers {}
foreach inst [$block getInsts] {
    if {[regexp {^csr_trunk_(root|q|p)} [$inst getName]]} {
        lappend trunk_drivers $inst
    }
}
dict for {byte pins} $tap_pins {
    if {$byte eq ""} {
        puts "cts_finish: [llength $pins] CSR registers reach no tap"
        continue
    }
    set others {}
    dict for {other other_pins} $tap_pins {
        if {$other ne $byte} {
            lappend others {*}$other_pins
        }
    }
    set late [expr {[mean_latency $pins] - [mean_latency $others]}]
    puts [format "cts_finish: csr_tap_%s, %d registers, %+.1f ps against the other taps' at SS" $byte [llength $pins] $late]
    if {$late <= $::env(CLOCK_CSR_TAP_SPREAD)} {
        continue
    }
    set tap [$block findInst csr_tap_$byte]
    set tap_in [get_property [get_pins csr_tap_$byte/A] arrival_max_rise]
    set best ""
    set best_arrival 0.0
    lassign [$tap getLocation] tap_x tap_y
    foreach driver $trunk_drivers {
        lassign [$driver getLocation] x y
        if {abs($x - $tap_x) + abs($y - $tap_y) > $::env(CLOCK_CSR_FEED_REACH) * $dbu} {
            continue
        }
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        if {$arrival <= $tap_in - $late - $::env(CLOCK_CSR_FEED_ALLOWANCE) && $arrival > $best_arrival} {
            set best $driver
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        puts "cts_finish: no trunk net early enough for csr_tap_$byte"
        continue
    }
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] csr_tap_${byte}_feed]
    set feed_out [odb::dbNet_create $block csr_tap_${byte}_feed_out]
    $feed_out setSigType CLOCK
    set tap_net [[$tap findITerm A] getNet]
    set source_net [[$best findITerm Y] getNet]
    unset_dont_touch [get_cells csr_tap_$byte]
    unset_dont_touch [get_nets [list [$tap_net getName] [$source_net getName]]]
    [$tap findITerm A] disconnect
    [$feed findITerm A] connect [[$best findITerm Y] getNet]
    [$feed findITerm Y] connect $feed_out
    [$tap findITerm A] connect $feed_out
    $feed setLocation {*}[$tap getLocation]
    $feed setPlacementStatus PLACED
    estimate_parasitics -placement
    puts [format "cts_finish: csr_tap_%s fed from %s (%.1f ps, tap input was at %.1f ps), now %+.1f ps" \
        $byte [$best getName] $best_arrival $tap_in [expr {[mean_latency $pins] - [mean_latency $others]}]]
    balance $block $feed $pins [mean_latency $others arrival_min_rise] csr_tap_${byte}_delay arrival_min_rise \
        [mean_latency $others]
    set_dont_touch [get_cells [list csr_tap_$byte csr_tap_${byte}_feed]]
    set_dont_touch [get_nets [list [$tap_net getName] [$source_net getName]]]
    puts [format "cts_finish: csr_tap_%s at %+.1f ps against the other taps' at SS, %+.1f ps at FF" $byte \
        [expr {[mean_latency $pins] - [mean_latency $others]}] \
        [expr {[mean_latency $pins arrival_min_rise] - [mean_latency $others arrival_min_rise]}]]
}

balance $block [$block findInst csr_trunk_start] $csr_pins \
    [expr {[mean_latency $core_pins arrival_min_rise] + $::env(CLOCK_CSR_OFFSET)}] csr_delay arrival_min_rise \
    [expr {[mean_latency $core_pins] + $::env(CLOCK_CSR_OFFSET)}]
puts [format "cts_finish: CSR registers against core registers, %+.1f ps at the slow corner, %+.1f ps at the fast one" \
    [expr {[mean_latency $csr_pins] - [mean_latency $core_pins]}] \
    [expr {[mean_latency $csr_pins arrival_min_rise] - [mean_latency $core_pins arrival_min_rise]}]]
detailed_placement

# ============================================================================
# Modes and repair
# ============================================================================

source [file join [file dirname [info script]] repair_cells.tcl]
source $::env(REPAIR_AIM_TCL)
source [file join [file dirname [info script]] .. cts_repair.tcl]
