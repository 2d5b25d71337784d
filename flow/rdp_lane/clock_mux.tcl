# ----------------------------------------------------------------------------
# clock_mux.tcl : lane clock multiplexer beside the lane_clk pin
# ----------------------------------------------------------------------------

# The multiplexer also takes scan_clk and test_mode from the north edge, so
# the placer would pull it there, and lane_clk would cross the partition
# twice before reaching the L1 registers beside its own pin. It is fixed in
# the south rows under the pin instead.
set block [ord::get_db_block]
set pin   [$block findBTerm lane_clk]

set loads [lmap iterm [[$pin getNet] getITerms] {$iterm getInst}]
set loads [lsort -unique $loads]
if {[llength $loads] != 1} {
    error "clock_mux: lane_clk reaches [llength $loads] cells, not the multiplexer alone"
}
set mux [lindex $loads 0]

# It heads the lane tree, so it takes the fastest threshold of its cell
regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] {_ASAP7_75t_SL} fastest
$mux swapMaster [[ord::get_db] findMaster $fastest]

# Nearest free spot to the pin's centre, in the first rows above the core's
# south edge
set pin_box  [$pin getBBox]
set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set width    [[$mux getMaster] getWidth]

proc overlaps {block row_box x width} {
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
            && [$box xMin] < $x + $width && [$box xMax] > $x} {
            return 1
        }
    }
    return 0
}

set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
set placed 0
foreach entry [lrange $rows 0 3] {
    set row [lindex $entry 0]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set x [expr {$origin + (($target_x - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step < 40 && !$placed} {incr step} {
        foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
            if {![overlaps $block $row_box $candidate $width]} {
                $mux setOrient [$row getOrient]
                $mux setLocation $candidate [$row_box yMin]
                $mux setPlacementStatus FIRM
                set placed 1
                break
            }
        }
    }
    if {$placed} {
        break
    }
}
if {!$placed} {
    error "clock_mux: no free spot for [$mux getName] under lane_clk"
}

set dbu [$block getDbUnitsPerMicron]
puts [format "clock_mux: %s at %.3f %.3f" [$mux getName] \
    [expr {double([lindex [$mux getLocation] 0]) / $dbu}] [expr {double([lindex [$mux getLocation] 1]) / $dbu}]]
