# ----------------------------------------------------------------------------
# floorplan.tcl : partition row and top pins over their partitions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# ============================================================================
# Partitions
# ============================================================================

# Byte b sits at position b, all in R0 so that PHY pins face the die's south
# edge and the read word faces the strip.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdp_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> byte]} {
        dict set lanes $byte $inst
    }
}
if {[dict size $lanes] != 8} {
    error "floorplan: [dict size $lanes] partitions found, 8 expected"
}

set master [[dict get $lanes 0] getMaster]
set lane_width  [expr {double([$master getWidth]) / $dbu}]
set lane_height [expr {double([$master getHeight]) / $dbu}]
set lane_y      $::env(BLOCK_ROW_Y)

dict for {byte inst} $lanes {
    set x [expr {$::env(BLOCK_MARGIN) + $byte * ($lane_width + $::env(BLOCK_CHANNEL))}]
    place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# The channels between partitions carry wires only. Cells there crowd the
# few tracks that join the strip to the port band. The blockages are soft,
# since the rows' end cells stand in them.
for {set byte 0} {$byte < 7} {incr byte} {
    set left  [[dict get $lanes $byte] getBBox]
    set right [[dict get $lanes [expr {$byte + 1}]] getBBox]
    set channel [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $channel setSoft
}

# ============================================================================
# South edge: each PHY port under its partition pin
# ============================================================================

# Centre in x of a partition pin, from the block's abstract
proc pin_x {inst pin dbu} {
    set mterm [[$inst getMaster] findMTerm $pin]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    return [expr {([lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
}

dict for {byte inst} $lanes {
    set symbols [llength [get_ports "phy_sym_$byte\[*\]"]]
    for {set i 0} {$i < $symbols} {incr i} {
        place_pin -pin_name "phy_sym_$byte\[$i\]" -layer M5 \
            -location [list [pin_x $inst "phy_sym\[$i\]" $dbu] 0] -force_to_die_boundary
    }
    foreach {port pin} [list "phy_vld\[$byte\]" phy_vld "lane_clk\[$byte\]" lane_clk "lane_rst_n\[$byte\]" lane_rst_n] {
        place_pin -pin_name $port -layer M5 -location [list [pin_x $inst $pin $dbu] 0] -force_to_die_boundary
    }
}

# ============================================================================
# North edge: each byte's read stream above its partition
# ============================================================================

set placed [dict create]
dict for {byte inst} $lanes {
    set device [expr {$byte / 4}]
    set lane   [expr {$byte % 4}]
    set ports {}
    for {set i 0} {$i < 264} {incr i} {
        lappend ports "mc_rdata_$device\[[expr {264 * $lane + $i}]\]"
    }
    lappend ports "mc_rcrc_err_$device\[$lane\]"

    set left  [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set pitch [expr {$lane_width / [llength $ports]}]
    set x [expr {$left + $pitch / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer M5 -location [list $x $die_top] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    foreach port $ports {
        dict set placed $port 1
    }
}

# The valid of each device sits over the channel between its middle bytes
foreach device {0 1} {
    set left  [dict get $lanes [expr {4 * $device + 1}]]
    set x [expr {[lindex [$left getLocation] 0] / double($dbu) + $lane_width + $::env(BLOCK_CHANNEL) / 2}]
    place_pin -pin_name mc_rvalid_$device -layer M5 -location [list $x $die_top] -force_to_die_boundary
    dict set placed mc_rvalid_$device 1
}

# ============================================================================
# West edge: registers, clocks, resets and scan along the strip
# ============================================================================

set west {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {[dict exists $placed $port] || [regexp {^(phy_sym_|phy_vld|lane_clk|lane_rst_n)} $port]} {
        continue
    }
    lappend west $port
}

set bottom [expr {$lane_y + $lane_height}]
set pitch  [expr {($die_top - $bottom) / [llength $west]}]
set y [expr {$bottom + $pitch / 2}]
foreach port $west {
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
