# ----------------------------------------------------------------------------
# redraw_straps.tcl : routed top with other M8 and M9 straps
# ----------------------------------------------------------------------------

# Environment: SOURCE_ODB, OUTPUT_DEF, and M8_STRAPS and M9_STRAPS, each
# "width spacing pitch offset" in um as add_pdn_stripe takes them, with the
# VSS strap at the offset and the VDD strap one width and spacing east
foreach name {SOURCE_ODB OUTPUT_DEF M8_STRAPS M9_STRAPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "redraw_straps: $name is not set"
        exit 1
    }
}

# Every strap of M8 and M9 is long, so the deck asks 1 um between any two
# of them, whatever their width, and neither layer may exceed 2 um.
set least_gap 1.0
set widest 2.0

foreach layer {M8 M9} {
    set values [string map {"{" "" "}" ""} $::env(${layer}_STRAPS)]
    if {[llength $values] != 4} {
        puts "redraw_straps: ${layer}_STRAPS needs width, spacing, pitch and offset, not '$values'"
        exit 1
    }
    lassign $values width spacing pitch offset
    if {$width > $widest} {
        puts "redraw_straps: $layer straps of $width um are wider than $widest um"
        exit 1
    }
    set gap [expr {min($spacing, $pitch - 2 * $width - $spacing)}]
    if {$gap < $least_gap - 1e-6} {
        puts [format "redraw_straps: %s straps stand %.3f um apart, less than %.1f um" $layer $gap $least_gap]
        exit 1
    }
    set straps($layer) $values
}

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Old M8 and M9 straps, their vias and the M9 pins
set removed 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
                set top [[$via getTopLayer] getName]
            } else {
                set top [[$box getTechLayer] getName]
            }
            if {$top in {M8 M9}} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
}
puts "redraw_straps: removed $removed shapes and vias on M8 and M9"

# New straps, as the top's grid script draws them
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

foreach layer {M8 M9} {
    lassign $straps($layer) width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Count what was drawn
foreach name {VDD VSS} {
    set counts [dict create]
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
                set key "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                if {$key ni {M7-M8 M8-M9}} { continue }
                dict incr counts "$key vias"
            } elseif {[[$box getTechLayer] getName] in {M8 M9}} {
                dict incr counts "[[$box getTechLayer] getName] straps"
            }
        }
    }
    puts "redraw_straps: $name [join [lmap {key count} $counts {string cat $count " " $key}] {, }]"
    foreach key {"M8 straps" "M9 straps" "M7-M8 vias" "M8-M9 vias"} {
        if {![dict exists $counts $key]} {
            puts "redraw_straps: $name has no $key"
            exit 1
        }
    }
}

write_def $::env(OUTPUT_DEF)
