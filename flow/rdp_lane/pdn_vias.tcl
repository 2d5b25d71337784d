# ----------------------------------------------------------------------------
# pdn_vias.tcl : M4 pads of the grid's vias onto an odd multiple of the width
# ----------------------------------------------------------------------------
# The SRAMs' M4 supply pins are 0.096 um high, four times the layer's least
# width, and the grid's M4-M5 vias fill each crossing of such a pin with an
# M5 strap, so their M4 pads were 0.096 um high too. The deck bars an M4
# width that is an even multiple of the least width (M4.W.3), and the SRAMs
# have no layout of their own to merge the pads into. Each such pad grows
# by half the least width at both edges, to an odd multiple, with its cuts
# as they were.

set block [ord::get_db_block]
set layer [[$block getTech] findLayer M4]
set least [$layer getWidth]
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
    set rows   [$params getNumCutRows]
    set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
                      + 2 * [$params getYBottomEnclosure]}]
    if {$height % $least != 0 || ($height / $least) % 2 != 0} {
        continue
    }
    $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + $least / 2}]
    $via setViaParams $params
    incr mended
    puts [format "pdn_vias: %s M4 pad %.3f um high, now %.3f um" [$via getName] \
        [expr {$height / double([$block getDbUnitsPerMicron])}] \
        [expr {($height + $least) / double([$block getDbUnitsPerMicron])}]]
}
puts "pdn_vias: $mended via definitions mended"
