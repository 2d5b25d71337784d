# ----------------------------------------------------------------------------
# floorplan.tcl : partition row, buffer channels and top pins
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

# So do the capture buffers' channels beside the end partitions, up to the
# strip
set buffer_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
lassign [lmap x $::env(BUFFER_X) {expr {round($x * $dbu)}}] west_buffer east_buffer
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set first [[dict get $lanes 0] getBBox]
set last  [[dict get $lanes 7] getBBox]
foreach {left right} [list [expr {$west_buffer + $buffer_width + $halo}] [$first xMin] \
                          [$last xMax] [expr {$east_buffer - $halo}]] {
    set channel [odb::dbBlockage_create $block $left [[$block getCoreArea] yMin] $right [$first yMax]]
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
# North edge: each byte's read stream and scan chains above its partition
# ============================================================================

# The byte's chains take the slots nearest their partition pins, the read
# stream the rest in order
set placed [dict create]
dict for {byte inst} $lanes {
    set device [expr {$byte / 4}]
    set lane   [expr {$byte % 4}]
    set stream {}
    for {set i 0} {$i < 264} {incr i} {
        lappend stream "mc_rdata_$device\[[expr {264 * $lane + $i}]\]"
    }
    lappend stream "mc_rcrc_err_$device\[$lane\]"
    set chains {}
    for {set i 0} {$i < 8} {incr i} {
        set chain [expr {8 * $byte + $i}]
        lappend chains [list "scan_in\[$chain\]" "scan_in\[$i\]"] [list "scan_out\[$chain\]" "scan_out\[$i\]"]
    }

    set left  [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set slots [expr {[llength $stream] + [llength $chains]}]
    set pitch [expr {$lane_width / $slots}]
    set taken {}
    foreach chain $chains {
        lassign $chain port pin
        set slot [expr {int(([pin_x $inst $pin $dbu] - $left) / $pitch)}]
        while {[dict exists $taken $slot]} {
            incr slot
        }
        if {$slot >= $slots} {
            error "floorplan: no slot left for $port above byte $byte"
        }
        dict set taken $slot $port
    }
    set next 0
    for {set slot 0} {$slot < $slots} {incr slot} {
        if {[dict exists $taken $slot]} {
            set port [dict get $taken $slot]
        } else {
            set port [lindex $stream $next]
            incr next
        }
        place_pin -pin_name $port -layer M5 -location [list [expr {$left + ($slot + 0.5) * $pitch}] $die_top] \
            -force_to_die_boundary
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
# West edge: registers, clocks, resets and the top's scan chains
# ============================================================================

# Device 0's buffer blocks M1 to M4 along the west edge up to its top, so
# the ports come in on M6 beside it, two tracks a pin, on the tracks that
# the supply straps leave free (pdn.tcl: M6 pairs at a 4.32 um pitch and
# 1.08 um from the core's edge, 0.288 um wide and 0.096 um apart).
set west {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {[dict exists $placed $port] || [regexp {^(phy_sym_|phy_vld|lane_clk|lane_rst_n)} $port]} {
        continue
    }
    lappend west $port
}

set core_y       [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_pitch  4.32
set strap_centre [expr {$core_y + 1.08}]
set strap_span   [expr {0.288 + 0.096 + 0.288}]
set keep_clear   0.2
set track_pitch  0.064
set track_offset 0.016

set y [expr {$lane_y + $lane_height + 1.0}]
set y [expr {$track_offset + ceil(($y - $track_offset) / $track_pitch) * $track_pitch}]
foreach port $west {
    while 1 {
        set phase [expr {fmod($y - $strap_centre + 0.144 + $keep_clear, $strap_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $strap_pitch}]
        }
        if {$phase > $strap_span + 2 * $keep_clear} {
            break
        }
        set y [expr {$y + $track_pitch}]
    }
    place_pin -pin_name $port -layer M6 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + 2 * $track_pitch}]
}
puts [format "floorplan: %d west ports on M6 up to %.3f um" [llength $west] $y]

# ============================================================================
# Barred cells
# ============================================================================

# The stock floorplan step repairs setup behind this hook without the
# platform's bar on cells, and took 745 barred cells into a scratch
# placement of the partition (run R99)
set_dont_use $::env(DONT_USE_CELLS)
