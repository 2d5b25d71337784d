# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and by location
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set limit   $::env(SCAN_MAX_LENGTH)

# ============================================================================
# Flops by functional clock domain
# ============================================================================

set domain_of {}
set flops_of  {}
foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] clock first last
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
            dict set domain_of [$inst getName] $clock
        }
    }
    dict set flops_of $clock $flops
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
        error "scan_stitch: [$inst getName] is in no scan domain"
    }
}

# ============================================================================
# Synchronizer first stages
# ============================================================================

# No chain may end on the first stage of an rdp_sync, whose output is the
# only metastable net of the design. The stage is found by its register name.
set first_stages {}
dict for {name clock} $domain_of {
    if {[string match $::env(SCAN_SYNC_FIRST_STAGE) $name]} {
        dict set first_stages $name 1
    }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# ============================================================================
# Chain order
# ============================================================================

# Flops are taken in columns across the core, north and south by turns, and
# the sequence is cut into the domain's chains in equal parts, so each chain
# covers a slab of the core and its hops stay short.
set column [expr {round(10.8 * $dbu)}]

proc serpentine {flops column} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set slot  [expr {$x / $column}]
        set along [expr {$slot % 2 ? -$y : $y}]
        lappend keyed [list $slot $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return $bterm
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# The ports were buffered before the chains existed, and the flow's port
# buffering leaves out inputs under case analysis, so the scan ports get
# their buffers here. Each stands just inside the core, under its pin.
lassign $::env(SCAN_PORT_BUFFER) buffer_cell buffer_in buffer_out
set buffer_master [[ord::get_db] findMaster $buffer_cell]

proc place_at_port {inst bterm block} {
    set pin    [$bterm getBBox]
    set core   [$block getCoreArea]
    set margin [$block getDbUnitsPerMicron]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $margin)}] \
                      [expr {min(max($y, [$core yMin]), [$core yMax] - $margin)}]
    $inst setPlacementStatus PLACED
}

# An input port's loads move behind a new buffer, unless a buffer alone
# takes the port already
proc buffer_input {block bterm master pin_in pin_out} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
    set inner [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm $loads {
        $iterm connect $inner
    }
    [$buffer findITerm $pin_in] connect $net
    [$buffer findITerm $pin_out] connect $inner
    place_at_port $buffer $bterm $block
}

# An output port is taken off its net and driven by a new buffer
proc buffer_output {block bterm master pin_in pin_out} {
    set net [$bterm getNet]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
    set outer [odb::dbNet_create $block "${name}_buffered"]
    $bterm disconnect
    [$buffer findITerm $pin_in] connect $net
    [$buffer findITerm $pin_out] connect $outer
    $bterm connect $outer
    place_at_port $buffer $bterm $block
}

# ============================================================================
# Stitching
# ============================================================================

set total 0
foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] clock first last
    set ordered [serpentine [dict get $flops_of $clock] $column]
    set chains  [expr {$last - $first + 1}]
    set size    [llength $ordered]
    set length  [expr {($size + $chains - 1) / $chains}]
    # A domain with too many flops for its chains is stitched all the same,
    # so the layout can go on; the floorplan check fails on it.
    if {$length > $limit} {
        puts "scan_stitch: over the limit: $size flops on $clock need chains of $length, over $limit"
    }

    for {set chain $first} {$chain <= $last} {incr chain} {
        set start [expr {($chain - $first) * $length}]
        set flops [lrange $ordered $start [expr {$start + $length - 1}]]
        if {![llength $flops]} {
            error "scan_stitch: chain $chain on $clock has no flops"
        }

        # Move a synchronizer stage away from the end of the chain
        set i [expr {[llength $flops] - 1}]
        while {$i >= 0 && [dict exists $first_stages [[lindex $flops $i] getName]]} {
            incr i -1
        }
        if {$i < 0} {
            error "scan_stitch: chain $chain holds synchronizer stages only"
        }
        set tail  [lindex $flops $i]
        set flops [concat [lreplace $flops $i $i] [list $tail]]

        # scan_in, each flop's QN into the next SI, the last QN to scan_out
        set in_port [port_net $block "scan_in\[$chain\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $in_port connect $net
        }
        foreach inst $flops {
            [$inst findITerm SI] connect $net
            set net [output_net $block $inst]
        }

        # The RTL ties scan_out low until the chains exist
        set out_port [port_net $block "scan_out\[$chain\]"]
        set old [$out_port getNet]
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            $out_port disconnect
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $out_port connect $net

        buffer_input  $block $in_port  $buffer_master $buffer_in $buffer_out
        buffer_output $block $out_port $buffer_master $buffer_in $buffer_out

        puts "scan_stitch: chain $chain on $clock, [llength $flops] flops"
        incr total [llength $flops]
    }
}
puts "scan_stitch: $total flops in chains"

foreach port {scan_en scan_clk test_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        buffer_input $block $bterm $buffer_master $buffer_in $buffer_out
    }
}

# The new port buffers join the supply nets
global_connect

# ============================================================================
# scan_en tree
# ============================================================================

# scan_en now reaches every flop, and the functional constraints hold it at
# 0, so the repair of the flow's next step would leave it alone. The tool's
# own hook builds its buffer tree.
source $::env(SCAN_EN_TREE_TCL)
