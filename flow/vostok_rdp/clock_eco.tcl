# ----------------------------------------------------------------------------
# clock_eco.tcl : registers moved onto a nearer leaf net of their clock tree
# ----------------------------------------------------------------------------
# Runs on the detailed-routed top before filler insertion. Each register
# named in CLOCK_ECO_REGISTERS (RTL names) leaves its leaf clock net for the
# leaf net of the same ungated tree whose buffer stands nearest to it. No
# cell is added, removed, resized or moved: only the clock pins change nets,
# and only the nets that they leave and join are routed again.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(REPORTS_DIR)/clock_eco.txt

# ============================================================================
# Names
# ============================================================================

# Registers go by their RTL name, without the suffix that synthesis gave
proc clock_eco_register {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regsub {\$_[A-Z0-9_]+_$} [$inst getName] "" base]} {
            if {[string map {\\\[ \[ \\\] \]} $base] eq $name} {
                return $inst
            }
        }
    }
    error "clock_eco: no register $name in the database"
}

# The clock tree builder's buffers are the only cells named clkbuf_
proc clock_eco_tree_buffer {inst} {
    return [string match clkbuf_* [$inst getName]]
}

proc clock_eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The first cell above a leaf net that the tree builder did not place: the
# core tap or a clock gate, which names the ungated tree
proc clock_eco_source {net} {
    set driver [clock_eco_driver $net]
    while {$driver ne "" && [clock_eco_tree_buffer $driver]} {
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        set driver [clock_eco_driver $input]
    }
    return $driver
}

# A leaf net drives register clock pins only, and no clock gate
proc clock_eco_is_leaf {net} {
    set driver [clock_eco_driver $net]
    if {$driver eq "" || ![clock_eco_tree_buffer $driver]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc clock_eco_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ============================================================================
# Moves
# ============================================================================

# The router's layers as global routing had them, and its incremental
# session started before the first edit, so that it sees which nets change
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet_leaf_* [$net getName]]} {
        if {[clock_eco_is_leaf $net]} {
            lappend leaves $net
        }
    }
}

set radius [expr {$::env(CLOCK_ECO_RADIUS) * $dbu}]
set moves {}
set touched [dict create]
foreach name $::env(CLOCK_ECO_REGISTERS) {
    set register [clock_eco_register $name]
    set pin [$register findITerm CLK]
    set from [$pin getNet]
    if {$from eq "NULL" || ![clock_eco_is_leaf $from]} {
        error "clock_eco: $name is not on a leaf clock net"
    }
    set source [clock_eco_source $from]
    set best ""
    set best_distance 0
    foreach net $leaves {
        if {$net eq $from || [clock_eco_source $net] ne $source} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= $::env(CLOCK_ECO_MAX_LOADS)} {
            continue
        }
        set distance [clock_eco_distance $register [clock_eco_driver $net]]
        if {$distance <= $radius && ($best eq "" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_eco: no leaf net of [$source getName] within $::env(CLOCK_ECO_RADIUS) um of $name"
    }
    $pin disconnect
    $pin connect $best
    dict set touched [$from getName] 1
    dict set touched [$best getName] 1
    lappend moves [list $name [$from getName] [$best getName] [expr {double($best_distance) / $dbu}] \
                       [expr {double([clock_eco_distance $register [clock_eco_driver $from]]) / $dbu}]]
}

# ============================================================================
# Routing
# ============================================================================

# The nets that lost or gained a pin lose their wires and are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clock_eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/clock_eco_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           OR_SEED -or_seed OR_K -or_k} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $option $::env($variable)
    }
}
detailed_route {*}$route_args

if {![design_is_routed]} {
    error "clock_eco: the design has unrouted nets"
}
set drc [open $::env(REPORTS_DIR)/clock_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations} {
    error "clock_eco: the detailed route ends with $violations violations"
}

# ============================================================================
# Listing
# ============================================================================

set listing [open $out w]
puts $listing "Clock pins moved onto a nearer leaf net (distance to the leaf buffer, um)"
foreach move $moves {
    lassign $move name from to distance was
    puts $listing [format "%-48s %-32s -> %-32s %6.1f (was %5.1f)" $name $from $to $distance $was]
}
puts $listing "nets routed again: [lsort [dict keys $touched]]"
puts $listing "route violations: $violations"
close $listing
puts [read [open $out]]
