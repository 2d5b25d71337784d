# ----------------------------------------------------------------------------
# read_views.tcl : read-back of a level's abstract and timing views
# ----------------------------------------------------------------------------

set design  $::env(HANDOFF_DESIGN)
set corners $::env(HANDOFF_CORNERS)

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
    if {![llength [get_lib_cells ${design}_$corner/$design]]} {
        error "no cell $design in library ${design}_$corner"
    }
    set lib_pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]]
    puts "read_views: $design $corner Liberty [llength $lib_pins] pins"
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

puts "read_views: done"
