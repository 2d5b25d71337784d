# ----------------------------------------------------------------------------
# regions.tcl : alignment units and capture interfaces in the strip
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdp_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> byte]} {
        dict set lanes $byte $inst
    }
}
set strip_bottom [[[dict get $lanes 0] getBBox] yMax]

# Cells of one device's unit whose name matches the pattern join a region
proc hold_in_region {block name box pattern device} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName] -> owner] && $owner == $device && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr count
        }
    }
    return $count
}

# ============================================================================
# Alignment units
# ============================================================================

# The enables of a device's output stage run from its four partitions
# through the alignment unit to the clock gates above each byte. Placement
# left alone pulls the unit towards the registers in the middle of the die,
# hundreds of microns from device 1's bytes, so each unit is held in a band
# over the middle of its device. The placer keeps other cells out of a
# region, and a band on the partitions' north edge pushed the compare and
# output logic there into the channels, so the band starts 8 um up the
# strip.
set half_width [expr {round(70 * $dbu)}]
set bottom     [expr {$strip_bottom + round(8 * $dbu)}]
set top        [expr {min($bottom + round(28 * $dbu), [$die yMax] - round(2 * $dbu))}]
foreach device {0 1} {
    set left   [[dict get $lanes [expr {4 * $device + 1}]] getBBox]
    set right  [[dict get $lanes [expr {4 * $device + 2}]] getBBox]
    set centre [expr {([$left xMax] + [$right xMin]) / 2}]
    set count [hold_in_region $block align_$device \
        [list [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] $top] \
        {^g_device\\?\[(\d)\\?\]\.u_align\.} $device]
    puts "regions: $count cells of device $device's alignment unit over the middle of bytes [expr {4 * $device}] to [expr {4 * $device + 3}]"
}

# ============================================================================
# Lane banks
# ============================================================================

# Each lane's configuration bank sits above its partition, beside the lane
# control that takes its 72 settings. Left alone, the placer drew the end
# bytes' banks some 150 um towards the register file, along the write bus
# that all eight share. The band lies below the alignment units' bands.
set half_width [expr {round(20 * $dbu)}]
set bottom     [expr {$strip_bottom + round(0.54 * $dbu)}]
set top        [expr {$strip_bottom + round(7.56 * $dbu)}]
dict for {byte inst} $lanes {
    set box    [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set count [hold_in_region $block lane_regs_$byte \
        [list [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] $top] \
        {^g_byte\\?\[(\d)\\?\]\.u_regs\.} $byte]
    puts "regions: $count cells of byte $byte's lane bank above its partition"
}

# ============================================================================
# Capture interfaces
# ============================================================================

# Each error map's buffer interface (entry and read address, write strobe,
# read request and data) stands in the strip above its buffer's channel,
# where the buffer's address, control and read data pins come up. The step
# and pattern registers are left to placement, since they feed all four
# compare slices of the device.
set width [expr {round(40 * $dbu)}]
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        dict set buffers [$inst getName] $inst
    }
}
lassign [lmap name [lsort -dictionary [dict keys $buffers]] {dict get $buffers $name}] west east
set west_edge [expr {[[$west getBBox] xMax] + [[$west getHalo] xMax]}]
set east_edge [expr {[[$east getBBox] xMin] - [[$east getHalo] xMin]}]
set boxes [list [list $west_edge $strip_bottom [expr {$west_edge + $width}] [$die yMax]] \
                [list [expr {$east_edge - $width}] $strip_bottom $east_edge [$die yMax]]]
foreach device {0 1} box $boxes {
    set count [hold_in_region $block capture_$device $box {^g_device\\?\[(\d)\\?\]\.u_error_map\.(?:entry_q|address_q|write_q|request_q|in_flight_q|capture_ack|capture_data)} $device]
    puts "regions: $count registers of device $device's buffer interface above its channel"
}
