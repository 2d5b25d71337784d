# ----------------------------------------------------------------------------
# clock_trunk.tcl : core clock trunk, partition taps and CSR delay line
# ----------------------------------------------------------------------------
# ORFS sources this inside a procedure, so shared names are global.

set ::trunk_block [ord::get_db_block]
set ::trunk_dbu   [$::trunk_block getDbUnitsPerMicron]

# Clock wires are priced as M5 rather than the platform's average layer
set_wire_rc -clock -layer M5

# ============================================================================
# Helpers
# ============================================================================

proc um {value} {
    return [expr {round($value * $::trunk_dbu)}]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu}]]
}

# Nearest site to a point in a row that no fixed cell, macro or halo takes.
# Movable cells may stand there, since the legalizer moves them aside.
proc free_site {x y width} {
    set best {}
    set best_distance 1e12
    set reach [um 60]
    foreach row [$::trunk_block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [expr {[$box yMin] / double($::trunk_dbu)}]
        if {abs($row_y - $y) > 5.0} {
            continue
        }
        set near {}
        foreach keepout $::trunk_keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky0 < [$box yMax] && $ky1 > [$box yMin] && $kx1 > [um $x] - $reach && $kx0 < [um $x] + $reach} {
                lappend near [list $kx0 $kx1]
            }
        }
        set step [expr {([um $x] - [$box xMin]) / $site}]
        for {set offset 0} {$offset * $site < $reach} {incr offset} {
            set found 0
            foreach candidate [list [expr {$step + $offset}] [expr {$step - $offset}]] {
                set left  [expr {[$box xMin] + $candidate * $site}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} {
                    continue
                }
                set taken 0
                foreach span $near {
                    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                        set taken 1
                        break
                    }
                }
                if {$taken} {
                    continue
                }
                set distance [expr {abs($left / double($::trunk_dbu) - $x) + abs($row_y - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $left [$box yMin] [$row getOrient]]
                }
                set found 1
                break
            }
            if {$found} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "clock_trunk: no free site near $x $y"
    }
    return $best
}

# A clock buffer at a free site near the point, driven by the given net
proc add_buffer {name master x y input} {
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::trunk_block $master $name]
    lassign [free_site $x $y [$master getWidth]] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    lappend ::trunk_keepouts [list $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + [$master getHeight]}]]

    set output [odb::dbNet_create $::trunk_block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $output setSigType CLOCK
    lappend ::trunk_cells $inst
    return $output
}

# Repeaters at even steps from one point to another, the last one at the
# end, in an L that runs north or south first, or east or west first with
# a last argument of "across". Returns the last net.
proc add_segment {name from to input {first upright}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_SPACING))))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$first eq "across"} {
            if {$along <= abs($x1 - $x0)} {
                set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
                set y $y0
            } else {
                set x $x1
                set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
            }
        } elseif {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
            set y $y1
        }
        lappend ::trunk_nets $net
        set net [add_buffer ${name}_$stage $::env(CLOCK_TRUNK_BUFFER) $x $y $net]
    }
    return $net
}

# ============================================================================
# Keep-outs
# ============================================================================

set ::trunk_keepouts {}
set ::trunk_cells {}
set ::trunk_nets {}
foreach inst [$::trunk_block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::trunk_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set box [$inst getBBox]
        lappend ::trunk_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                       [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}

# ============================================================================
# Clock gates
# ============================================================================

# Placement pulls each clock gate towards the logic of its enable, up to
# 250 um from the registers that it clocks and into another partition's
# column. Each goes to the middle of its registers instead, so it hangs from
# their tap, and the repair behind the tree buffers its enable.
foreach inst [$::trunk_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [iterm_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    # The gate's own delay heads every register behind it, and the tree
    # builder balances the tap's other registers to that branch, so the
    # gate takes the fastest threshold and a stronger drive
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    set master [$inst getMaster]
    lassign [free_site [expr {$sum_x / $count}] [expr {$sum_y / $count}] [$master getWidth]] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    lappend ::trunk_keepouts [list $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + [$master getHeight]}]]
}

# ============================================================================
# Clock roots
# ============================================================================

# Each root multiplexer is the only load of its port. It takes the fastest
# threshold of its cell and stands just inside the core beside its pin.
proc root_mux {port} {
    set net [[$::trunk_block findBTerm $port] getNet]
    set loads [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
    if {[llength $loads] != 1} {
        error "clock_trunk: $port reaches [llength $loads] cells, not its multiplexer alone"
    }
    set mux [lindex $loads 0]
    regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] {_ASAP7_75t_SL} fastest
    $mux swapMaster [[ord::get_db] findMaster $fastest]

    set pin  [[$::trunk_block findBTerm $port] getBBox]
    set core [$::trunk_block getCoreArea]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $::trunk_dbu}]
    set x [expr {[$core xMin] / double($::trunk_dbu) + 1.0}]
    lassign [free_site $x $y [[$mux getMaster] getWidth]] left bottom orient
    $mux setOrient $orient
    $mux setLocation $left $bottom
    $mux setPlacementStatus PLACED
    lappend ::trunk_keepouts [list $left $bottom [expr {$left + [[$mux getMaster] getWidth]}] [expr {$bottom + [[$mux getMaster] getHeight]}]]

    # Sign-off wants a buffer between each switching port and its logic
    set buffered [add_buffer ${port}_port_buffer $::env(CLOCK_TRUNK_BUFFER) $x $y $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $mux} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    return $mux
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock_trunk: [$inst getName] drives nothing"
}

set core_mux [root_mux core_clk]
set csr_mux  [root_mux csr_clk]
set core_root [output_net $core_mux]
set csr_root  [output_net $csr_mux]
set core_start [iterm_centre [$core_mux findITerm Y]]
set csr_start  [iterm_centre [$csr_mux findITerm Y]]

# ============================================================================
# Taps
# ============================================================================

# One tap above each partition's core_clk pin, in the first rows clear of
# the partition
set lanes {}
foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] getName] eq "rdp_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> byte]} {
        dict set lanes $byte $inst
    }
}
if {[dict size $lanes] != 8} {
    error "clock_trunk: [dict size $lanes] partitions found, 8 expected"
}

set lane_top [expr {[[[dict get $lanes 0] getBBox] yMax] / double($::trunk_dbu)}]
set tap_y    [expr {$lane_top + 1.5}]
set tap_x {}
foreach byte [lsort -integer [dict keys $lanes]] {
    lappend tap_x [lindex [iterm_centre [[dict get $lanes $byte] findITerm core_clk]] 0]
}

# ============================================================================
# Core trunk
# ============================================================================

# A binary tree over the eight taps, with the two branches of every split
# equally long and equally buffered, so all taps see the same delay. The
# root segment runs east from the multiplexer at its own height and turns
# south at the middle split. Run along the taps' row instead, it shared the
# west half's channel with the branches there, which came out 45% longer
# and twice as coupled as their east twins, and the west taps 30 ps late.
set pairs    [lmap {a b} $tap_x {expr {($a + $b) / 2.0}}]
set quarters [lmap {a b} $pairs {expr {($a + $b) / 2.0}}]
set middle   [expr {([lindex $quarters 0] + [lindex $quarters 1]) / 2.0}]

# The multiplexer only drives the first buffer beside it
lappend ::trunk_nets $core_root
set start_net  [add_buffer core_trunk_start $::env(CLOCK_TRUNK_BUFFER) {*}$core_start $core_root]
set middle_net [add_segment core_trunk_root $core_start [list $middle $tap_y] $start_net across]

set tap_nets {}
foreach quarter {0 1} {
    set quarter_x   [lindex $quarters $quarter]
    set quarter_net [add_segment core_trunk_q$quarter [list $middle $tap_y] [list $quarter_x $tap_y] $middle_net]
    foreach half {0 1} {
        set pair [expr {2 * $quarter + $half}]
        set pair_x   [lindex $pairs $pair]
        set pair_net [add_segment core_trunk_p$pair [list $quarter_x $tap_y] [list $pair_x $tap_y] $quarter_net]
        foreach side {0 1} {
            set byte [expr {2 * $pair + $side}]
            set x [lindex $tap_x $byte]
            lappend ::trunk_nets $pair_net
            lappend tap_nets [add_buffer core_tap_$byte $::env(CLOCK_TAP_BUFFER) $x $tap_y $pair_net]
        }
    }
}

# ============================================================================
# Sinks onto the taps
# ============================================================================

# Registers and clock gates take the tap of the partition column they stand
# in. The partitions and the capture SRAMs leave the tree for now and are
# hung on it once it is built, each partition straight on its tap, so that
# the tree builder neither balances the registers to the partitions'
# insertion delay nor puts the SRAMs on a tree of macros.
set column_edges {}
foreach byte [lrange [lsort -integer [dict keys $lanes]] 0 end-1] {
    set right [[[dict get $lanes $byte] getBBox] xMax]
    set next  [[[dict get $lanes [expr {$byte + 1}]] getBBox] xMin]
    lappend column_edges [expr {($right + $next) / 2.0 / $::trunk_dbu}]
}

proc column_of {x edges} {
    set column 0
    foreach edge $edges {
        if {$x >= $edge} {
            incr column
        }
    }
    return $column
}

set moved 0
set held 0
foreach iterm [$core_root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match core_trunk_* [$inst getName]]} {
        continue
    }
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        incr held
        continue
    }
    set byte [column_of [lindex [iterm_centre $iterm] 0] $column_edges]
    $iterm connect [lindex $tap_nets $byte]
    incr moved
}
puts "clock_trunk: $moved core clock sinks on 8 taps, $held partition and SRAM clock pins held back"

# ============================================================================
# CSR trunk
# ============================================================================

# The lane banks of the register file stand above their partitions, beside
# the core registers that take their settings, so csr_clk gets a trunk of
# the core trunk's shape in a row of its own, with a tap in each partition
# column. Each CSR sink takes the tap of its column, and the delay that
# balances the CSR registers to the core registers is added once both trees
# stand.
set csr_sinks {}
foreach iterm [$csr_root getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend csr_sinks $iterm
    }
}

set csr_y [expr {$tap_y + 4.0}]
lappend ::trunk_nets $csr_root
set csr_start_net [add_buffer csr_trunk_start $::env(CLOCK_TRUNK_BUFFER) {*}$csr_start $csr_root]
set csr_centre [add_segment csr_trunk_root $csr_start [list $middle $csr_y] $csr_start_net across]
set csr_taps {}
foreach quarter {0 1} {
    set quarter_x   [lindex $quarters $quarter]
    set quarter_net [add_segment csr_trunk_q$quarter [list $middle $csr_y] [list $quarter_x $csr_y] $csr_centre]
    foreach half {0 1} {
        set pair [expr {2 * $quarter + $half}]
        set pair_x   [lindex $pairs $pair]
        set pair_net [add_segment csr_trunk_p$pair [list $quarter_x $csr_y] [list $pair_x $csr_y] $quarter_net]
        foreach side {0 1} {
            set byte [expr {2 * $pair + $side}]
            lappend ::trunk_nets $pair_net
            lappend csr_taps [add_buffer csr_tap_$byte $::env(CLOCK_TAP_BUFFER) [lindex $tap_x $byte] $csr_y $pair_net]
        }
    }
}

set csr_counts [lrepeat 8 0]
foreach iterm $csr_sinks {
    set byte [column_of [lindex [iterm_centre $iterm] 0] $column_edges]
    $iterm disconnect
    $iterm connect [lindex $csr_taps $byte]
    lset csr_counts $byte [expr {[lindex $csr_counts $byte] + 1}]
}
puts "clock_trunk: [llength $csr_sinks] CSR sinks on 8 taps, by column $csr_counts"

# ============================================================================
# Scan clock trunk
# ============================================================================

# In shift mode the partitions' lane registers take scan_clk at their own
# scan_clk pin, and their core registers take it through the core trunk.
# Held at 0 in functional mode, scan_clk is otherwise buffered as a plain
# net, and reached the far partition some 450 ps after the core trunk, so
# the lane side missed hold against the core side inside the partition. It
# gets a trunk of the same shape from beside the core multiplexer, so each
# partition sees scan_clk at both pins together.
set scan_port [[$::trunk_block findBTerm scan_clk] getNet]
set scan_loads [lsort -unique [lmap iterm [$scan_port getITerms] {$iterm getInst}]]
if {[llength $scan_loads] != 1} {
    error "clock_trunk: scan_clk reaches [llength $scan_loads] cells, not its port buffer alone"
}
set scan_root [output_net [lindex $scan_loads 0]]

set scan_x {}
foreach byte [lsort -integer [dict keys $lanes]] {
    set pin [[dict get $lanes $byte] findITerm scan_clk]
    lappend scan_x [lindex [iterm_centre $pin] 0]
}
set scan_pairs    [lmap {a b} $scan_x {expr {($a + $b) / 2.0}}]
set scan_quarters [lmap {a b} $scan_pairs {expr {($a + $b) / 2.0}}]
set scan_middle   [expr {([lindex $scan_quarters 0] + [lindex $scan_quarters 1]) / 2.0}]
set scan_y        [expr {$tap_y + 2.0}]

# Its root runs east in a row of its own, above the core trunk's root. The
# core trunk takes scan_clk through the root multiplexer, so the scan trunk
# starts behind delay buffers that stand in for it.
lassign $core_start start_x start_y
set scan_from [list $start_x [expr {$start_y + $::env(CLOCK_SCAN_ROOT_RISE)}]]
set scan_feed $scan_root
for {set stage 1} {$stage <= $::env(CLOCK_SCAN_DELAY_STAGES)} {incr stage} {
    lappend ::trunk_nets $scan_feed
    set scan_feed [add_buffer scan_trunk_delay_$stage $::env(CLOCK_DELAY_BUFFER) {*}$scan_from $scan_feed]
}
lappend ::trunk_nets $scan_feed
set scan_start  [add_buffer scan_trunk_start $::env(CLOCK_TRUNK_BUFFER) {*}$scan_from $scan_feed]
set scan_centre [add_segment scan_trunk_root $scan_from [list $scan_middle $scan_y] $scan_start across]
foreach quarter {0 1} {
    set quarter_x   [lindex $scan_quarters $quarter]
    set quarter_net [add_segment scan_trunk_q$quarter [list $scan_middle $scan_y] [list $quarter_x $scan_y] $scan_centre]
    foreach half {0 1} {
        set pair [expr {2 * $quarter + $half}]
        set pair_x   [lindex $scan_pairs $pair]
        set pair_net [add_segment scan_trunk_p$pair [list $quarter_x $scan_y] [list $pair_x $scan_y] $quarter_net]
        foreach side {0 1} {
            set byte [expr {2 * $pair + $side}]
            lappend ::trunk_nets $pair_net
            set tap_net [add_buffer scan_tap_$byte $::env(CLOCK_TAP_BUFFER) [lindex $scan_x $byte] $scan_y $pair_net]
            set pin [[dict get $lanes $byte] findITerm scan_clk]
            set old [$pin getNet]
            $pin disconnect
            $pin connect $tap_net

            # Buffers of the old net that now drive nothing go
            while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
                set driver [[lindex [$old getITerms] 0] getInst]
                if {![string match BUF* [[$driver getMaster] getName]]} {
                    break
                }
                set input [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
                set old $input
            }
        }
    }
}
puts "clock_trunk: scan_clk on a trunk of its own to the 8 partitions"

# ============================================================================
# Trunk rule and protection
# ============================================================================

# Quadruple spacing on the trunk, whose nets reach no register. At double
# spacing the trunk's delay moved with the signal wires routed beside it,
# by up to 15 ps at the taps between layouts of the same tree, which the
# layout's estimate does not see. The kit's width table allows 0.032, 0.16,
# 0.288 um and wider on M6 and M7, so twice the least width is no legal
# width, and the router drew a double width rule at the least width. A 0.16
# um trunk was priced at the least width by the global router's estimate,
# 230 ps late at the taps, and the repair there buffered data paths for it.
create_ndr -name clock_trunk -spacing {M6:M7 *4}
foreach net [lsort -unique $::trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set_dont_touch [lmap inst $::trunk_cells {get_cells [$inst getName]}]
set_dont_touch [lmap net [lsort -unique $::trunk_nets] {get_nets [$net getName]}]
detailed_placement

# ============================================================================
# Leaf trees
# ============================================================================

# The trees behind the clock gates are built first, so that the tree builder
# counts their latency when it balances the taps. The taps' trees are built
# by the flow's own call, which gets the tap nets here.
set gated_nets {}
foreach inst [$::trunk_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

set leaf_nets [lmap net [concat $tap_nets $csr_taps] {$net getName}]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_nets}"
puts "clock_trunk: [llength $gated_nets] gated trees built, [llength $leaf_nets] tap nets for the tree builder"
