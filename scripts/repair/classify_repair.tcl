# ----------------------------------------------------------------------------
# classify_repair.tcl : repair cells of the routed top by net and reason
# ----------------------------------------------------------------------------

set results  $::env(REPAIR_RESULTS)
set out_dir  $::env(REPAIR_OUT)
set stages   $::env(REPAIR_STAGES)
set database $results/6_final.odb

foreach stage $stages {
    if {![file readable $out_dir/stages/$stage.txt]} {
        error "classify_repair: no instance list of stage $stage in $out_dir/stages"
    }
}
if {![file readable $database]} {
    error "classify_repair: cannot read $database"
}

# ============================================================================
# Design
# ============================================================================

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[llength [$block getInsts]] == 0} {
    error "classify_repair: $database holds no instances"
}

# ============================================================================
# Stage of first appearance
# ============================================================================

# The first list is the netlist before any repair. A cell takes the first
# later stage whose list holds it.
set baseline [lindex $stages 0]
foreach stage $stages {
    set names [open $out_dir/stages/$stage.txt]
    while {[gets $names name] >= 0} {
        if {![info exists first_stage($name)]} {
            set first_stage($name) $stage
        }
    }
    close $names
}

# ============================================================================
# Kinds of instances
# ============================================================================

set macro_rects {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$inst getSourceType] eq "DIST"} {
        set kind($inst) fill
    } elseif {[$master isBlock]} {
        set kind($inst) [expr {[string match fakeram* [$master getName]] ? "sram" : "partition"}]
        set box [$inst getBBox]
        lappend macro_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind($inst)]
    } elseif {[string match ICG* [$master getName]]} {
        set kind($inst) gate
    } elseif {[$master isSequential]} {
        set kind($inst) register
    } elseif {![info exists first_stage($name)]} {
        error "classify_repair: $name is in no stage list"
    } elseif {$first_stage($name) ne $baseline} {
        set kind($inst) added
    } else {
        set kind($inst) logic
    }
}

# Buffers and inverters have one input and one output
proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc is_repeater {inst} {
    expr {$::kind($inst) eq "added" && [llength [signal_iterms $inst in]] == 1
          && [llength [signal_iterms $inst out]] == 1}
}

# ============================================================================
# Tags of the pins where the logic of the strip begins and ends
# ============================================================================

proc port_tag {name} {
    switch -glob -- $name {
        mc_*         {return MC}
        axi_*        {return AXI}
        scan_in*     -
        scan_out*    -
        scan_en      -
        test_mode    {return SCAN}
        core_clk     -
        csr_clk      -
        lane_clk*    -
        scan_clk     {return CLK}
        phy_*        {return PHY}
        *rst_n*      {return RST}
    }
    return PORT
}

proc partition_tag {pin} {
    switch -glob -- $pin {
        rd_*          {return RD}
        cfg_*         {return CFG}
        sts_*         -
        fifo_level*   -
        fifo_underrun -
        fifo_overrun  {return STS}
        fifo_release  -
        fifo_rd_en    {return RDCTL}
        scan_*        -
        test_mode     {return SCAN}
        core_clk      -
        lane_clk      {return CLK}
        *rst_n        {return RST}
        phy_*         {return PHY}
    }
    return PARTITION
}

# Registers are named by the RTL's hierarchy
proc register_tag {name} {
    set name [string map {\\ ""} $name]
    switch -glob -- $name {
        u_output_*           {return OUT}
        *.u_compare.*        {return CMP}
        u_csr.*              {return CSR}
        u_cmd.*              {return CMD}
        *.u_ctrl.*           {return CTRL}
        *.u_align.*          {return ALIGN}
        *.u_error_map.*      {return EMAP}
    }
    return REG
}

proc iterm_tag {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    switch $::kind($inst) {
        partition {return [partition_tag $pin]}
        sram      {return [expr {$pin eq "clk" ? "CLK" : "CAP"}]}
        gate {
            switch $pin {
                CLK - GCLK {return CLK}
                ENA        {return GATE}
                SE         {return SCAN}
            }
        }
        register {
            switch $pin {
                CLK     {return CLK}
                SI - SE {return SCAN}
            }
            return [register_tag [$inst getName]]
        }
    }
    return CELL
}

# ============================================================================
# Tags reached through logic and repair cells
# ============================================================================

# Sinks that a net reaches downstream, and sources that reach it upstream,
# through every combinational cell. Each net is walked once.
proc transparent {inst} {
    expr {$::kind($inst) in {added logic}}
}

proc sinks_of {net} {
    if {[info exists ::sinks($net)]} {
        return $::sinks($net)
    }
    set ::sinks($net) {}
    set tags {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend tags [port_tag [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[transparent $inst]} {
            foreach out [signal_iterms $inst out] {
                set next [$out getNet]
                if {$next ne "NULL"} {
                    lappend tags {*}[sinks_of $next]
                }
            }
        } else {
            lappend tags [iterm_tag $iterm]
        }
    }
    set ::sinks($net) [lsort -unique $tags]
}

proc sources_of {net} {
    if {[info exists ::sources($net)]} {
        return $::sources($net)
    }
    set ::sources($net) {}
    set tags {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend tags [port_tag [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[transparent $inst]} {
            foreach in [signal_iterms $inst in] {
                set next [$in getNet]
                if {$next ne "NULL"} {
                    lappend tags {*}[sources_of $next]
                }
            }
        } else {
            lappend tags [iterm_tag $iterm]
        }
    }
    set ::sources($net) [lsort -unique $tags]
}

# ============================================================================
# Net classes
# ============================================================================

# The first rule that fits wins. Upstream tags are those of the cell's input
# net, downstream tags those of its output net, so a cell serves the loads
# behind it and not the whole net.
proc only {tags allowed} {
    if {![llength $tags]} {
        return 0
    }
    foreach tag $tags {
        if {$tag ni $allowed} {
            return 0
        }
    }
    return 1
}

proc any {tags wanted} {
    foreach tag $tags {
        if {$tag in $wanted} {
            return 1
        }
    }
    return 0
}

proc net_class {up down} {
    if {"CLK" in $up || [only $down {CLK GATE}]} {return clock}
    if {[only $down SCAN] || [only $up SCAN]}     {return scan}
    if {"CAP" in $up || "CAP" in $down}           {return capture}
    if {"MC" in $down}                            {return read_stream}
    if {"RD" in $up}                              {return rd_partition}
    if {[any [concat $up $down] {CFG STS AXI CSR CMD}]} {return config}
    return other
}

# What a net of the configuration class or of the rest carries
proc class_detail {class up down} {
    switch $class {
        config {
            if {"CFG" in $down} {return partition_config}
            if {"STS" in $up}   {return partition_status}
            if {"AXI" in $up || "AXI" in $down} {return axi}
            return registers
        }
        other {
            foreach {tag label} {PHY phy RST reset EMAP training_pattern RDCTL fifo_control ALIGN alignment
                                 CTRL lane_control} {
                if {$tag in $up || $tag in $down} {
                    return $label
                }
            }
            return unknown
        }
    }
    return -
}

# ============================================================================
# Reasons
# ============================================================================

# A repair command names its cells, and the stage at which a cell first
# appears tells which call made it. Cells that placement and the repair
# after global routing buffered are named alike for several reasons, which
# the tree of the net tells apart further down.
proc reason_of {name stage} {
    switch -glob -- $name {
        hold[0-9]*        {return hold}
        input[0-9]*       -
        output[0-9]*      -
        *_port_buffer     {return port_buffer}
        remap[0-9]*       {return setup}
        max_length[0-9]*  {return wire_length}
        clkbuf*           -
        core_trunk*       -
        scan_trunk*       -
        csr_trunk*        -
        csr_delay*        -
        core_tap*         -
        scan_tap*         -
        csr_tap*          -
        *_ram_delay_*     -
        *_clock           -
        *_clock_line      -
        *_clk_port_buffer {return clock_tree}
        rebuffer[0-9]* {
            if {[string match 3_3* $stage]} {
                return placement
            }
            return setup
        }
        load_slew[0-9]* {
            if {[string match 3_3* $stage]} {
                return slew_cap
            }
            return routed_slew
        }
    }
    return unclassed
}

# Placement buffers by tree: over 16 loads is fanout, a span of 50 um and
# more (two buffer pitches after global routing) is wire length, the rest
# slew or load. After global routing only one net broke a slew limit, so
# the buffers there serve long wires unless their net enters a partition or
# passes over a macro, whose nets the router's repair takes sharper edges on.
set fanout_loads 16
set long_span    50.0

proc tree_reason {reason leaves span into over} {
    switch $reason {
        placement {
            if {$leaves > $::fanout_loads} {return fanout}
            if {$span >= $::long_span}     {return wire_length}
            return slew_cap
        }
        routed_slew {
            if {$into}         {return slew_cure}
            if {$over ne ""}   {return slew_cure}
            return wire_length
        }
    }
    return $reason
}

# ============================================================================
# Wires
# ============================================================================

proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    expr {[$wire getLength] / double($::dbu)}
}

# A net passes over a macro where one of its route guides lies on it
proc over_macro {net} {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        foreach rect $::macro_rects {
            lassign $rect x0 y0 x1 y1 kind
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                return $kind
            }
        }
    }
    return ""
}

# ============================================================================
# Trees of repeaters
# ============================================================================

# A tree is the net that synthesis wrote, from its driver through every
# repeater that repair put on it to its loads. Each repeater knows its depth
# below the driver.
proc tree_root {inst} {
    set depth 1
    while 1 {
        set net [[lindex [signal_iterms $inst in] 0] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return [list $net $depth]
        }
        set inst [$driver getInst]
        incr depth
    }
}

# Nets, repeaters and end pins of a tree, from its root net
proc tree_walk {net depth} {
    global tree_nets tree_cells tree_ends
    lappend tree_nets $net
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend tree_ends [list [$bterm getName] $depth $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend tree_cells [list $inst $depth]
            tree_walk [[lindex [signal_iterms $inst out] 0] getNet] [expr {$depth + 1}]
        } else {
            lappend tree_ends [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth $net]
        }
    }
}

proc net_root_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return [$net getName]
}

# ============================================================================
# Every cell that the layout added
# ============================================================================

file mkdir $out_dir
set cells_file [open $out_dir/cells.tsv w]
puts $cells_file [join {cell master area_um2 stage reason class kind up down tree depth out_wire_um over} \t]
set trees_file [open $out_dir/trees.tsv w]
puts $trees_file [join {tree root class cells leaves wire_um span_um max_depth over into} \t]
set ends_file [open $out_dir/ends.tsv w]
puts $ends_file [join {tree end depth hold_cells chain} \t]

set unclassed 0
set count 0
foreach inst [$block getInsts] {
    if {$kind($inst) ne "added"} {
        continue
    }
    set name   [$inst getName]
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set stage  $first_stage($name)
    set ins    [signal_iterms $inst in]
    set outs   [signal_iterms $inst out]
    set up {}
    foreach iterm $ins {
        if {[$iterm getNet] ne "NULL"} {
            lappend up {*}[sources_of [$iterm getNet]]
        }
    }
    set down {}
    foreach iterm $outs {
        if {[$iterm getNet] ne "NULL"} {
            lappend down {*}[sinks_of [$iterm getNet]]
        }
    }
    set up   [lsort -unique $up]
    set down [lsort -unique $down]
    set class [net_class $up $down]
    set detail [class_detail $class $up $down]
    set reason [reason_of $name $stage]

    set out_net [[lindex $outs 0] getNet]
    set tree "-"
    set depth 0
    set over ""
    if {[is_repeater $inst]} {
        lassign [tree_root $inst] root_net depth
        set tree [$root_net getName]
        if {![info exists tree_done($root_net)]} {
            set tree_done($root_net) 1
            set tree_nets {}
            set tree_cells {}
            set tree_ends {}
            tree_walk $root_net 0
            set wire 0.0
            set over_tree ""
            set xs {}
            set ys {}
            foreach net $tree_nets {
                set wire [expr {$wire + [wire_um $net]}]
                if {$over_tree eq ""} {
                    set over_tree [over_macro $net]
                }
                set box [$net getTermBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            set into 0
            foreach end $tree_ends {
                if {[regexp {^u_lane[0-7]/} [lindex $end 0]]} {
                    set into 1
                }
            }
            set tree_over($root_net) $over_tree
            set tree_into($root_net) $into
            set tree_leaves($root_net) [llength $tree_ends]
            set tree_span($root_net) $span
            set max_depth [tcl::mathfunc::max 0 {*}[lmap cell $tree_cells {lindex $cell 1}]]
            set tree_class [net_class [sources_of $root_net] [sinks_of $root_net]]
            puts $trees_file [join [list $tree [net_root_pin $root_net] $tree_class [llength $tree_cells] \
                [llength $tree_ends] [format %.2f $wire] [format %.2f $span] [expr {$max_depth + 1}] \
                [expr {$over_tree eq "" ? "-" : $over_tree}] $into] \t]

            # Each end's chain of repeaters back to the driver
            foreach cell $tree_cells {
                set parent_of([[lindex [signal_iterms [lindex $cell 0] out] 0] getNet]) [lindex $cell 0]
            }
            foreach end $tree_ends {
                lassign $end pin end_depth net
                set chain {}
                set hold_cells 0
                while {[info exists parent_of($net)]} {
                    set cell $parent_of($net)
                    lappend chain [$cell getName]
                    if {[string match hold* [$cell getName]]} {
                        incr hold_cells
                    }
                    set net [[lindex [signal_iterms $cell in] 0] getNet]
                }
                puts $ends_file [join [list $tree $pin $end_depth $hold_cells [join $chain ,]] \t]
            }
        }
        set over $tree_over($root_net)
        set reason [tree_reason $reason $tree_leaves($root_net) $tree_span($root_net) $tree_into($root_net) $over]
    } elseif {$reason in {placement routed_slew}} {
        set reason unclassed
    }
    if {$reason eq "unclassed"} {
        incr unclassed
    }
    puts $cells_file [join [list $name [$master getName] [format %.5f $area] $stage $reason $class $detail \
        [expr {[llength $up] ? [join $up ,] : "-"}] [expr {[llength $down] ? [join $down ,] : "-"}] \
        $tree $depth [format %.2f [wire_um $out_net]] [expr {$over eq "" ? "-" : $over}]] \t]
    incr count
}
close $cells_file
close $trees_file
close $ends_file
puts "classify_repair: $count cells added by the layout, $unclassed without a reason"
if {$unclassed} {
    error "classify_repair: $unclassed cells have no reason"
}
