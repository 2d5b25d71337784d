# ----------------------------------------------------------------------------
# read_views.tcl : read-back of a level's abstract and timing views
# ----------------------------------------------------------------------------

set design  $::env(HANDOFF_DESIGN)
set corners $::env(HANDOFF_CORNERS)
set library [expr {[info exists ::env(HANDOFF_LIBRARY)] ? $::env(HANDOFF_LIBRARY) : $design}]

# ============================================================================
# Abstract
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "no macro $design in the LEF files read"
}

set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    } else {
        lappend lef_pins [$term getName]
    }
}
set lef_pins [lsort $lef_pins]
puts "read_views: $design LEF [$master getWidth] x [$master getHeight] dbu,\
      [llength $lef_pins] signal pins, supplies [join $supplies {, }]"
if {![llength $supplies]} {
    error "the abstract of $design has no supply pins"
}

# ============================================================================
# Timing views
# ============================================================================

# Each corner's view must read and offer exactly the abstract's signal pins
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
    if {![llength [get_lib_cells ${library}_$corner/$design]]} {
        error "no cell $design in library ${library}_$corner"
    }
    set lib_pins [lsort [lmap pin [get_lib_pins ${library}_$corner/$design/*] {get_name $pin}]]
    puts "read_views: ${library}_$corner Liberty [llength $lib_pins] pins"
    if {$lib_pins ne $lef_pins} {
        set only_lef {}
        foreach pin $lef_pins {
            if {$pin ni $lib_pins} {
                lappend only_lef $pin
            }
        }
        set only_lib {}
        foreach pin $lib_pins {
            if {$pin ni $lef_pins} {
                lappend only_lib $pin
            }
        }
        error "$corner view and abstract differ: LEF only [lrange $only_lef 0 9], Liberty only [lrange $only_lib 0 9]"
    }
}

# ============================================================================
# Scan arcs of a shift view
# ============================================================================

# Setup and hold on every scan_in pin and a clock-to-output arc on every
# scan_out pin, each from a pin that carries scan_clk
if {[info exists ::env(HANDOFF_SCAN_CLOCKS)]} {
    set scan_clocks $::env(HANDOFF_SCAN_CLOCKS)
    set wanted {}
    foreach pin $lef_pins {
        if {[string match {scan_in\[*} $pin]} {
            dict set wanted $pin {setup hold}
        } elseif {[string match {scan_out\[*} $pin]} {
            dict set wanted $pin {{Reg Clk to Q}}
        }
    }
    if {![dict size $wanted]} {
        error "the abstract of $design has no scan pins"
    }

    foreach corner $corners {
        set cell [lindex [get_lib_cells ${library}_$corner/$design] 0]
        set found {}
        foreach arcs [$cell timing_arc_sets] {
            if {[[$arcs from] name] in $scan_clocks} {
                dict lappend found [[$arcs to] name] [$arcs role]
            }
        }
        set missing {}
        set complete {scan_in 0 scan_out 0}
        dict for {pin roles} $wanted {
            set lacking {}
            foreach role $roles {
                if {![dict exists $found $pin] || $role ni [dict get $found $pin]} {
                    lappend lacking $role
                }
            }
            if {[llength $lacking]} {
                lappend missing "$pin ([join $lacking {, }])"
            } else {
                dict incr complete [lindex [split $pin {[}] 0]
            }
        }
        puts "read_views: ${library}_$corner scan arcs from [join $scan_clocks {, }]:\
              [dict get $complete scan_in] scan_in with setup and hold,\
              [dict get $complete scan_out] scan_out with clock-to-output, [llength $missing] incomplete"
        if {[llength $missing]} {
            error "$corner view lacks scan arcs at [join [lrange $missing 0 9] {; }]"
        }
    }
}

puts "read_views: done"
