# ----------------------------------------------------------------------------
# eco.tcl : fan-in cones copied into the routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

set out_dir $::env(ECO_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(ECO_CONES)

# The routing layers and both timing modes as the frozen flow had them for
# global routing, whose session of edits starts here
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Database names
# ============================================================================

# Registers go by their RTL name, without the suffix that synthesis gave.
# The database keeps the brackets of a flat name escaped.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regsub {\$_[A-Z0-9_]+_$} [$inst getName] "" base]} {
        dict set registers [string map {\\\[ \[ \\\] \]} $base] $inst
    }
}

proc eco_escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc eco_find_inst {name} {
    global block registers
    if {[dict exists $registers $name]} {
        return [dict get $registers $name]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

# A new net by name, or the net on a pin or port of the database
proc eco_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            set iterm [[eco_find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" && [$iterm isOutputSignal]} {
                set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9]+} "$name $pin" _]]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            error "eco: no constant is expected in the cones ($reference)"
        }
    }
    if {$net eq "NULL"} {
        error "eco: $reference has no net"
    }
    return $net
}

# ============================================================================
# Netlist edit
# ============================================================================

set added   {}
set touched [dict create]
set freed   {}

# New registers take the leaf clock net of the register they sit beside.
# They stay plain flops, as synthesized, and out of the scan chains, so the
# chains and the scan_en tree keep their frozen connections.
set clock_net [[[eco_find_inst $::env(ECO_CLOCK_NEIGHBOUR)] findITerm CLK] getNet]
dict set touched [$clock_net getName] 1

foreach entry $eco_registers {
    lassign $entry base name master
    if {![dict exists $registers $base]} {
        set inst [odb::dbInst_create $block [$db findMaster $master] [eco_escaped $name]]
        dict set registers $base $inst
        [$inst findITerm CLK] connect $clock_net
        lappend added $inst
    }
}

foreach entry $eco_cells {
    lassign $entry name master
    lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
}

foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [$block findInst $name]
    foreach connection $connections {
        lassign $connection pin reference
        set net [eco_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

foreach entry $eco_registers {
    lassign $entry base name master pin reference
    set iterm [[dict get $registers $base] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend freed $old
        dict set touched [$old getName] 1
    }
    set net [eco_net $reference]
    $iterm connect $net
    dict set touched [$net getName] 1
}

# ============================================================================
# Dead gates
# ============================================================================

# Drivers left without a load are removed, back along their inputs, as long
# as they are buffers or gates. Registers and macros stay.
set removed {}
while {[llength $freed]} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend freed $input
            dict set touched [$input getName] 1
        }
    }
    lappend removed "[$driver getName] [$master getName]"
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# ============================================================================
# Placement
# ============================================================================

# Every cell of the frozen layout is held where it stands
set held {}
set start_locations [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        dict set start_locations [$inst getName] [$inst getLocation]
    }
}

# New registers start at the register whose clock net they share, and each
# other new cell at the mean of the centres of its nets, the clock aside,
# passing from the cones' edges inward and then twice more over all
proc eco_net_centre {net inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [$other isPlaced]} {
            lassign [$other getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc eco_mean_location {inst} {
    global clock_net
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $clock_net || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set centre [eco_net_centre $net $inst]
        if {[llength $centre]} {
            lassign $centre x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set neighbour_location [[eco_find_inst $::env(ECO_CLOCK_NEIGHBOUR)] getLocation]
set unplaced {}
foreach inst $added {
    if {[$inst findITerm CLK] ne "NULL"} {
        $inst setLocation {*}$neighbour_location
        $inst setPlacementStatus PLACED
    } else {
        lappend unplaced $inst
    }
}
set cone_cells $unplaced
while {[llength $unplaced]} {
    set placed_now {}
    set waiting {}
    foreach inst $unplaced {
        set location [eco_mean_location $inst]
        if {[llength $location]} {
            lappend placed_now [list $inst $location]
        } else {
            lappend waiting $inst
        }
    }
    if {![llength $placed_now]} {
        error "eco: [llength $waiting] new cells connect to no placed cell"
    }
    foreach entry $placed_now {
        lassign $entry inst location
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
foreach pass {1 2} {
    foreach inst $cone_cells {
        $inst setLocation {*}[eco_mean_location $inst]
    }
}

# Slew and load of the new nets. The frozen nets break no limit, so the
# repair buffers and sizes only what the cones brought.
estimate_parasitics -placement
repair_design

set repaired {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        lappend repaired $inst
    }
}
foreach inst $repaired {
    $inst rename eco_[$inst getName]
}
set added [concat $added $repaired]

# Filler cells give way around each new cell, four microns to each side and
# two rows up and down, and those that the legalized cells leave free are
# put back as they were
set windows {}
foreach inst $added {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - 4000}] [expr {[$box yMin] - 540}] \
                         [expr {[$box xMax] + 4000}] [expr {[$box yMax] + 540}]]
}

set filler_pattern "^([join $::env(FILL_CELLS) |])\$"
set taken_fillers {}
foreach filler $held {
    if {![regexp $filler_pattern [[$filler getMaster] getName]]} {
        continue
    }
    set box [$filler getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend taken_fillers [list [$filler getName] [[$filler getMaster] getName] [$filler getLocation] \
                                       [$filler getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
        }
    }
}
set taken_names [dict create]
foreach entry $taken_fillers {
    dict set taken_names [lindex $entry 0] 1
}
set held_now {}
foreach inst $held {
    set name [$inst getName]
    if {[dict exists $taken_names $name]} {
        dict unset start_locations $name
        odb::dbInst_destroy $inst
    } else {
        lappend held_now $inst
    }
}
set held $held_now

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set fillers_removed 0
foreach entry $taken_fillers {
    lassign $entry name master location orient x0 y0 x1 y1
    set free 1
    foreach inst $added {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set free 0
            break
        }
    }
    if {$free} {
        set filler [odb::dbInst_create $block [$db findMaster $master] $name]
        $filler setOrient $orient
        $filler setLocation {*}$location
        $filler setPlacementStatus PLACED
    } else {
        incr fillers_removed
    }
}

set moved 0
foreach inst $held {
    if {[$inst getLocation] ne [dict get $start_locations [$inst getName]]} {
        incr moved
    }
}

write_db $out_dir/eco_1_place.odb

# ============================================================================
# Routing
# ============================================================================

# Only the nets whose pins changed lose their wires
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
write_db $out_dir/eco_2_grt.odb

set_propagated_clock [all_clocks]
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out_dir/eco_3_route.odb

# ============================================================================
# Fill and results
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out_dir/eco_4_fill.odb
write_db $out_dir/$::env(DESIGN_NAME).odb

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out_dir/$::env(DESIGN_NAME).def
write_verilog $out_dir/$::env(DESIGN_NAME).v -remove_cells [find_physical_only_masters]

# ============================================================================
# Figures
# ============================================================================

set figures [open $out_dir/figures.txt w]
puts $figures [format "%-24s %6d" "registers_added" [llength [lsearch -all -inline -regexp [lmap inst $added {$inst getName}] {\$_}]]]
puts $figures [format "%-24s %6d" "cells_added" [llength $added]]
puts $figures [format "%-24s %6d" "repair_cells_added" [llength $repaired]]
puts $figures [format "%-24s %6d" "cells_removed" [llength $removed]]
puts $figures [format "%-24s %6d" "cells_moved" $moved]
puts $figures [format "%-24s %6d" "fillers_removed" $fillers_removed]
puts $figures [format "%-24s %6d" "nets_touched" [dict size $touched]]
close $figures

set listing [open $out_dir/changes.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $listing [format "added    %-44s %-22s %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach entry $removed {
    puts $listing [format "removed  %-44s %s" {*}$entry]
}
foreach name [lsort [dict keys $touched]] {
    puts $listing "net      $name"
}
close $listing

# ============================================================================
# Timing on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/$::env(DESIGN_NAME).spef
read_spef $out_dir/$::env(DESIGN_NAME).spef

set summary [open $out_dir/timing.txt w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $summary [format "%-12s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene]]
}
close $summary

set new_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
report_checks -path_delay max -through $new_pins -group_path_count 5 -fields {fanout cap slew} > $out_dir/paths_setup.txt
report_checks -path_delay min -through $new_pins -group_path_count 5 -fields {fanout cap slew} > $out_dir/paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
