# ----------------------------------------------------------------------------
# pdn_vias.tcl : M4 pads of the grid's vias onto an odd multiple of the width
# ----------------------------------------------------------------------------
# The SRAMs' M4 supply pins are 0.096 um high, four times the layer's least
# width, and the grid's M4-M5 vias filled each crossing of such a pin with an
# M5 strap, so their M4 pads were 0.096 um high too. The deck bars an M4
# width that is an even multiple of the least width (M4.W.3), and the SRAMs
# have no layout, so the top's GDS judged the pads alone. A pad that
# overhangs the pin bends where sign-off draws the pin from its LEF
# (M4.AUX.3), so each such pad shrinks by one least width instead, inside
# the pin, with as many rows of cuts as then fit.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set least [[[$block getTech] findLayer M4] getWidth]
set mended 0
foreach via [$block getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} {
        continue
    }

    # M4 runs east and west, so its width is the pad's height
    set rows    [$params getNumCutRows]
    set cut     [$params getYCutSize]
    set spacing [$params getYCutSpacing]
    set height  [expr {$rows * $cut + ($rows - 1) * $spacing + 2 * [$params getYBottomEnclosure]}]
    if {$height % $least != 0 || ($height / $least) % 2 != 0} {
        continue
    }
    set target [expr {$height - $least}]
    set fit    [expr {($target + $spacing) / ($cut + $spacing)}]
    if {$fit < 1} {
        error "pdn_vias: no cut of [$via getName] fits a pad of [expr {$target / double($dbu)}] um"
    }
    set span [expr {$fit * $cut + ($fit - 1) * $spacing}]
    $params setNumCutRows $fit
    $params setYBottomEnclosure [expr {($target - $span) / 2}]
    $params setYTopEnclosure    [expr {max([$params getYTopEnclosure], ($target - $span) / 2)}]
    $via setViaParams $params
    incr mended
    puts [format "pdn_vias: %s M4 pad %.3f um high with %d rows, now %.3f um with %d" [$via getName] \
        [expr {$height / double($dbu)}] $rows [expr {$target / double($dbu)}] $fit]
}
puts "pdn_vias: $mended via definitions mended"
