# ----------------------------------------------------------------------------
# pins.tcl : partition pins, PHY south and top interface north
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set core_left  [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc port_width {name} {
    return [llength [get_ports -quiet "$name\[*\]"]]
}

# Spreads the ports evenly over the core's width, in the order given
proc place_edge {ports y left width} {
    set pitch [expr {$width / [llength $ports]}]
    set x [expr {$left + $pitch / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# ============================================================================
# South edge: PHY word in DQ order, lane clock and reset at the centre
# ============================================================================

set symbols [bus_bits phy_sym [port_width phy_sym]]
set half    [expr {[llength $symbols] / 2}]

set south [concat phy_vld \
    [lrange $symbols 0 [expr {$half - 1}]] \
    lane_clk lane_rst_n \
    [lrange $symbols $half end]]

place_edge $south 0 $core_left $core_width

# ============================================================================
# North edge: read word in the top's bit order, control at the centre
# ============================================================================

# The read word follows the FIFO's SRAM order, so each slice of pins lies
# over the SRAM that holds it.
set read_word [concat \
    [bus_bits rd_data    [port_width rd_data]] \
    [bus_bits rd_edc     [port_width rd_edc]] \
    [bus_bits rd_illegal [port_width rd_illegal]] \
    rd_valid \
    [bus_bits rd_tag     [port_width rd_tag]] \
    rd_crc_err]

set placed [concat $south $read_word]
set control {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port ni $placed} {
        lappend control $port
    }
}

set half  [expr {[llength $read_word] / 2}]
set north [concat \
    [lrange $read_word 0 [expr {$half - 1}]] \
    $control \
    [lrange $read_word $half end]]

place_edge $north $die_top $core_left $core_width

# ============================================================================
# Barred cells
# ============================================================================

# The stock floorplan step repairs setup behind this hook without the
# platform's bar on cells, and took 745 barred cells into a scratch
# placement of the partition (run R99)
set_dont_use $::env(DONT_USE_CELLS)
