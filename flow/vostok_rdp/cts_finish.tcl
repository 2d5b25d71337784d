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
proc add_delay {block first name} {
    set feed [[$first findITerm Y] getNet]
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

estimate_parasitics -placement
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
