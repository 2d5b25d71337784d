# ----------------------------------------------------------------------------
# regions.tcl : alignment units over the middle of their device
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdp_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> byte]} {
        dict set lanes $byte $inst
    }
}

# The enables of a device's output stage run from its four partitions
# through the alignment unit to the clock gates above each byte. Placement
# left alone pulls the unit towards the registers in the middle of the die,
# hundreds of microns from device 1's bytes, so each unit is held in a band
# over the middle of its device. The placer keeps other cells out of a
# region, and a band on the partitions' north edge pushed the compare and
# output logic there into the channels, so the band is small and starts
# 20 um up the strip.
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {round(70 * $dbu)}]
set height     [expr {round(30 * $dbu)}]
foreach device {0 1} {
    set left   [[dict get $lanes [expr {4 * $device + 1}]] getBBox]
    set right  [[dict get $lanes [expr {4 * $device + 2}]] getBBox]
    set centre [expr {([$left xMax] + [$right xMin]) / 2}]
    set region [odb::dbRegion_create $block align_$device]
    $region setRegionType INCLUSIVE
    set bottom [expr {[$left yMax] + 20 * $dbu}]
    odb::dbBox_create $region [expr {$centre - $half_width}] $bottom \
        [expr {$centre + $half_width}] [expr {$bottom + $height}]

    set group [odb::dbGroup_create $region align_$device]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^g_device\\?\[(\d)\\?\]\.u_align\.} [$inst getName] -> owner] && $owner == $device} {
            $group addInst $inst
            incr count
        }
    }
    puts "regions: $count cells of device $device's alignment unit over the middle of bytes [expr {4 * $device}] to [expr {4 * $device + 3}]"
}
