# ----------------------------------------------------------------------------
# macros.tcl : FIFO SRAMs in one row below the north band
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set by_name [$inst getName] $inst
    }
}
set srams [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]

set count  [llength $srams]
set master [[lindex $srams 0] getMaster]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# Each SRAM has its pin edge (west in R0) on a logic channel of its own, and
# the last channel, east of the row, is half as wide.
set channel [expr {($core_width - $count * $width) / ($count + 0.5)}]

# The row keeps the north band free for the C1 register and the CRC. Corners
# are held to the two-row grid and, counted from the die's origin as the
# tracks are, to the M4 track pitch, so every SRAM pin lies on a track.
set grid_x 0.432
set grid_y 2.16
set y [expr {$core_top - $::env(MACRO_NORTH_BAND) - $height}]
set y [expr {floor($y / $grid_y) * $grid_y}]

# The halo keeps cells off the pin edge and the corners; the rows under it
# are cut by the tap step with the same widths.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

set index 0
foreach sram $srams {
    set x [expr {$core_left + $channel * ($index + 1) + $width * $index}]
    set x [expr {$core_left + round(($x - $core_left) / $grid_x) * $grid_x}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $::env(MACRO_ORIENT) -exact
    $sram setPlacementStatus FIRM
    odb::dbBox_create $sram $halo_x $halo_y $halo_x $halo_y
    incr index
}
