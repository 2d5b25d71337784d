# ----------------------------------------------------------------------------
# macros.tcl : capture buffers above the middle of each device
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set by_name {}
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        dict set by_name [$inst getName] $inst
    } elseif {$master eq "rdp_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> byte]} {
        dict set lanes $byte $inst
    }
}
set buffers [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
if {[llength $buffers] != 2} {
    error "macros: [llength $buffers] capture buffers found, 2 expected"
}

set width  [expr {double([[[lindex $buffers 0] getMaster] getWidth]) / $dbu}]
set height [expr {double([[[lindex $buffers 0] getMaster] getHeight]) / $dbu}]

# The strip above the partitions holds the buffer with equal room above and
# below it. Corners are held to the track and two-row grid of the M4 pins.
set lane_box [[dict get $lanes 0] getBBox]
set strip_bottom [expr {double([$lane_box yMax]) / $dbu}]
set strip_top    [expr {double([$die yMax]) / $dbu}]
set grid_x 0.432
set grid_y 2.16
set y [expr {$strip_bottom + ($strip_top - $strip_bottom - $height) / 2}]
set y [expr {round($y / $grid_y) * $grid_y}]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# Device d reads bytes 4d to 4d + 3, so its buffer is centred over them
set device 0
foreach buffer $buffers {
    set first [[dict get $lanes [expr {4 * $device}]] getBBox]
    set last  [[dict get $lanes [expr {4 * $device + 3}]] getBBox]
    set centre [expr {([$first xMin] + [$last xMax]) / 2.0 / $dbu}]
    set x [expr {round(($centre - $width / 2) / $grid_x) * $grid_x}]
    place_macro -macro_name [$buffer getName] -location [list $x $y] -orientation $::env(MACRO_ORIENT) -exact
    $buffer setPlacementStatus FIRM
    odb::dbBox_create $buffer $halo_x $halo_y $halo_x $halo_y
    incr device
}
