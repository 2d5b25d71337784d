# ----------------------------------------------------------------------------
# macros.tcl : capture buffers at the partition row's ends
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        dict set by_name [$inst getName] $inst
    }
}
set buffers [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
if {[llength $buffers] != 2} {
    error "macros: [llength $buffers] capture buffers found, 2 expected"
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# Device 0's buffer stands west of byte 0, mirrored so that its pin edge
# faces the byte and the die's west edge stays free for the ports. Device
# 1's stands east of byte 7 as drawn, its pins facing west.
foreach buffer $buffers x $::env(BUFFER_X) orient {MY R0} {
    place_macro -macro_name [$buffer getName] -location [list $x $::env(BUFFER_Y)] -orientation $orient -exact
    $buffer setPlacementStatus FIRM
    odb::dbBox_create $buffer $halo_x $halo_y $halo_x $halo_y
}
