# ----------------------------------------------------------------------------
# strip_terms.tcl : routing and cell terms of the strip height
# ----------------------------------------------------------------------------

# A term that can't be measured fails the run rather than reading as zero
proc fail {message} {
    puts stderr "strip_terms: $message"
    exit 1
}

set cut_step    5.0
set window      50.0
set track_share 0.6
set row_share   0.5

set odb_file $::env(STRIP_ODB)
set netlist  $::env(STRIP_NETLIST)
set out_dir  $::env(STRIP_OUT)
set partition_master $::env(STRIP_PARTITION)

foreach input [list $odb_file $netlist] {
    if {![file readable $input]} {
        fail "$input is missing"
    }
}
if {[catch {read_db $odb_file} message]} {
    fail "$odb_file can't be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "$odb_file holds no block"
}
file mkdir $out_dir

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Strip outline
# ============================================================================

set partitions {}
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend buffers $inst
    }
}
if {[llength $partitions] == 0} {
    fail "no partition ($partition_master) in $odb_file"
}
foreach inst $partitions {
    if {![$inst isPlaced]} {
        fail "partition [$inst getName] is not placed"
    }
}

set strip_bottom [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set band_bottom  [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set strip_top    [$die yMax]
set strip_height [um [expr {$strip_top - $strip_bottom}]]

# ============================================================================
# Tracks per micron of height
# ============================================================================

# Tracks whose wire would come closer than the layer's spacing to a strap
# running most of the die's width are lost to the grid
proc usable_tracks {layer_name} {
    global block strip_bottom strip_top die
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || $grid eq ""} {
        fail "no $layer_name track grid"
    }
    set tracks {}
    foreach y [$grid getGridY] {
        if {$y >= $strip_bottom && $y <= $strip_top} {
            lappend tracks $y
        }
    }

    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia] || [$box getDX] < [$die dx] / 2} {
                    continue
                }
                if {[$box yMax] > $strip_bottom && [$box yMin] < $strip_top} {
                    lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                }
            }
        }
    }

    set free 0
    foreach y $tracks {
        set blocked 0
        foreach strap $straps {
            if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr free
        }
    }
    return [list [llength $tracks] [llength $straps] $free]
}

set track_rows {}
set tracks_per_um 0.0
foreach layer_name {M4 M6} {
    lassign [usable_tracks $layer_name] total straps free
    set rate [expr {$free / $strip_height}]
    dict set track_rows $layer_name [list $total $straps $free $rate]
    set tracks_per_um [expr {$tracks_per_um + $rate}]
}
set m6_per_um [lindex [dict get $track_rows M6] 3]

# ============================================================================
# Net classes
# ============================================================================

# Net names are lost in the flat netlist, so a net takes its class from the
# registers, ports and block pins that its cone reaches through
# combinational cells and buffers, backwards (sources) and forwards (sinks).

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc port_tag {name} {
    switch -regexp -- $name {
        {^(core_clk|csr_clk|scan_clk|lane_clk)} {return clock}
        {^(scan_|test_mode)}                     {return scan}
        {_rst_n}                                 {return reset}
        {^axi_}                                  {return axi}
        {^mc_}                                   {return read}
        {^phy_}                                  {return phy}
    }
    return other
}

proc partition_tag {pin} {
    switch -regexp -- $pin {
        {^(core_clk|scan_clk|lane_clk)$}                  {return clock}
        {^(scan_|test_mode)}                              {return scan}
        {^(core_rst_n|lane_rst_n)$}                       {return reset}
        {^cfg_}                                           {return config}
        {^(sts_|fifo_level|fifo_overrun|fifo_underrun)}   {return status}
        {^(rd_|fifo_rd_en|fifo_release)}                  {return read}
        {^phy_}                                           {return phy}
    }
    return other
}

proc register_tag {name} {
    switch -regexp -- [plain $name] {
        {^u_csr\.r_data_q}                           {return rdata}
        {^u_csr\.(g_lane_bank|lane_en)}              {return config}
        {^u_csr\.(w_data_q|w_strb_q)}                {return wdata}
        {^u_csr\.g_train_bank}                       {return train}
        {^g_byte\[\d+\]\.u_ctrl\.(cfg_|lane_core)}   {return config}
        {^g_byte\[\d+\]\.u_ctrl\.}                   {return status}
        {^g_device\[\d+\]\.u_error_map\.u_capture}   {return capture}
        {^g_device\[\d+\]\.u_error_map\.}            {return error_map}
        {^g_device\[\d+\]\.u_align\.}                {return align}
        {^g_byte\[\d+\]\.u_compare\.}                {return compare}
        {^u_output_}                                 {return read}
        {^u_cmd\.}                                   {return command}
        {^u_csr\.}                                   {return csr}
        {clock_mux|u_gate}                           {return clock}
    }
    return other
}

proc signal_iterms {inst output} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] == $output && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc anchor_kind {inst} {
    set master [$inst getMaster]
    if {[$master getName] eq $::partition_master} {
        return partition
    } elseif {[$master isBlock]} {
        return buffer
    } elseif {[$master isSequential] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} {
        return register
    }
    return cell
}

set source_memo [dict create]
set sink_memo   [dict create]

proc source_tags {net} {
    global source_memo
    set id [$net getId]
    if {[dict exists $source_memo $id]} {
        return [dict get $source_memo $id]
    }
    dict set source_memo $id {}
    set tags {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            lappend tags [port_tag [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch [anchor_kind $inst] {
            partition {lappend tags [partition_tag [[$iterm getMTerm] getName]]}
            buffer    {lappend tags capture}
            register  {lappend tags [register_tag [$inst getName]]}
            default {
                set inputs [signal_iterms $inst 0]
                if {[llength $inputs] == 0} {
                    lappend tags const
                }
                foreach input $inputs {
                    lappend tags {*}[source_tags [$input getNet]]
                }
            }
        }
    }
    set tags [lsort -unique $tags]
    dict set source_memo $id $tags
    return $tags
}

proc sink_tags {net} {
    global sink_memo
    set id [$net getId]
    if {[dict exists $sink_memo $id]} {
        return [dict get $sink_memo $id]
    }
    dict set sink_memo $id {}
    set tags {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend tags [port_tag [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        switch [anchor_kind $inst] {
            partition {lappend tags [partition_tag $pin]}
            buffer    {lappend tags capture}
            register {
                switch -regexp -- $pin {
                    {^CLK$}     {lappend tags clock}
                    {^(SI|SE)$} {lappend tags scan}
                    default     {lappend tags [register_tag [$inst getName]]}
                }
            }
            default {
                foreach output [signal_iterms $inst 1] {
                    lappend tags {*}[sink_tags [$output getNet]]
                }
            }
        }
    }
    set tags [lsort -unique $tags]
    dict set sink_memo $id $tags
    return $tags
}

# A net whose sources are all of one bus kind keeps that kind, so a lane's
# status bus stays a status bus up to the read multiplexer. Any other net
# that ends in the read data register is part of that multiplexer, its
# address selects included.
set class_names {
    clock   clocks
    scan    scan
    reset   resets
    rdata   {register read data}
    config  {lane configuration}
    status  {lane status}
    read    {rd_* streams and output}
    capture {capture buffer}
    axi     AXI4-Lite
    wdata   {register write data}
    train   {training configuration}
}

proc net_class {net} {
    set sources [source_tags $net]
    set sinks   [sink_tags $net]
    set both    [lsort -unique [concat $sources $sinks]]
    set real    [lsearch -all -inline -not -exact $sources const]
    if {"clock" in $both} {
        return clock
    }
    if {($real eq "scan") || ($sinks eq "scan")} {
        return scan
    }
    if {$real eq "reset"} {
        return reset
    }
    if {[llength $real] == 1 && $real in {config status read capture train wdata axi rdata}} {
        return $real
    }
    if {"rdata" in $sinks} {
        return rdata
    }
    foreach tag {capture config read status train wdata axi error_map align compare command csr scan reset} {
        if {$tag in $both} {
            return $tag
        }
    }
    return other
}

proc class_label {tag} {
    if {[dict exists $::class_names $tag]} {
        return [dict get $::class_names $tag]
    }
    return "other ($tag)"
}

# ============================================================================
# Nets across vertical cuts
# ============================================================================

# A net counts when one of its pins lies in the strip, or is a port on the
# west or north edge. Cell pins are in the strip when their centre is at
# or above the partitions' top, partition pins when they touch that edge.
# Its span is the box of all its pins, ports in the south band included,
# and it crosses a cut x when xmin < x < xmax.
interp recursionlimit {} 100000

set spans {}
set counted_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    set relevant 0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $partition_master} {
            set y [$box yMax]
        }
        lappend xs $x
        if {$y >= $strip_bottom} {
            set relevant 1
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box xMin] <= [$die xMin] || [$box yMax] >= [$die yMax]} {
            set relevant 1
        }
    }
    if {!$relevant} {
        continue
    }
    incr counted_nets
    set xmin [tcl::mathfunc::min {*}$xs]
    set xmax [tcl::mathfunc::max {*}$xs]
    if {$xmax > $xmin} {
        set class [net_class $net]
        lappend spans [list $xmin $xmax $class [$net getName] [source_tags $net] [sink_tags $net]]
    }
}
if {[llength $spans] == 0} {
    fail "no net spans the strip"
}

# Sweep over the span ends: at each coordinate ends are taken before
# starts, and the count then holds up to the next coordinate
set classes [lsort -unique [lmap span $spans {lindex $span 2}]]
set events {}
foreach span $spans {
    lassign $span xmin xmax class
    lappend events [list $xmin 1 $class] [list $xmax -1 $class]
}
set events [lsort -integer -index 0 [lsort -integer -index 1 $events]]

set count 0
set by_class [dict create]
foreach class $classes {
    dict set by_class $class 0
}
set best 0
set best_from 0
set best_to 0
set best_classes $by_class
set samples {}
set next_sample 0.0
set index 0
set total [llength $events]
while {$index < $total} {
    set x [lindex $events $index 0]
    while {$next_sample * $dbu < $x} {
        lappend samples [list $next_sample $count $by_class]
        set next_sample [expr {$next_sample + $cut_step}]
    }
    while {$index < $total && [lindex $events $index 0] == $x} {
        lassign [lindex $events $index] - step class
        incr count $step
        dict incr by_class $class $step
        incr index
    }
    if {$count > $best} {
        set best $count
        set best_from $x
        set best_to [expr {$index < $total ? [lindex $events $index 0] : $x}]
        set best_classes $by_class
    }
}
while {$next_sample * $dbu <= [$die xMax]} {
    lappend samples [list $next_sample $count $by_class]
    set next_sample [expr {$next_sample + $cut_step}]
}

set height_t2 [expr {$best / ($track_share * $tracks_per_um)}]

# ============================================================================
# Cell area per window
# ============================================================================

# Synthesized cells are those named in the synthesis netlist, and the rest
# are repair, port, hold and tree buffers of the flow. Taps, end caps and
# fill are left out of both.
set synthesized [dict create]
set stream [open $netlist r]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> name]} {
        dict set synthesized [plain $name] 1
    }
}
close $stream
if {[dict size $synthesized] == 0} {
    fail "no cell instances in $netlist"
}

set cells_all {}
set cells_synth {}
set outside_area 0.0
set outside_count 0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
        set physical_area [expr {$physical_area + $area}]
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $strip_bottom} {
        set outside_area [expr {$outside_area + $area}]
        incr outside_count
        continue
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend cells_all [list $x $area]
    if {[dict exists $synthesized [plain [$inst getName]]]} {
        lappend cells_synth [list $x $area]
    }
}

# Largest area in any window [x, x + window), with x at a cell's centre
proc densest_window {cells} {
    set cells [lsort -real -index 0 $cells]
    set sum 0.0
    set best 0.0
    set best_x 0.0
    set tail 0
    set count [llength $cells]
    for {set head 0} {$head < $count} {incr head} {
        set start [lindex $cells $head 0]
        while {$tail < $count && [lindex $cells $tail 0] < $start + $::window} {
            set sum [expr {$sum + [lindex $cells $tail 1]}]
            incr tail
        }
        if {$sum > $best} {
            set best $sum
            set best_x $start
        }
        set sum [expr {$sum - [lindex $cells $head 1]}]
    }
    return [list $best $best_x]
}

proc total_area {cells} {
    set sum 0.0
    foreach cell $cells {
        set sum [expr {$sum + [lindex $cell 1]}]
    }
    return $sum
}

lassign [densest_window $cells_synth] synth_area synth_x
lassign [densest_window $cells_all]   all_area   all_x
set height_t3_synth [expr {$synth_area / ($row_share * $window)}]
set height_t3_all   [expr {$all_area / ($row_share * $window)}]

# ============================================================================
# Terms without placement
# ============================================================================

# T1: the capture buffer standing on the partitions' band with its halo
set height_t1 ""
if {[llength $buffers] > 0} {
    set buffer [lindex $buffers 0]
    set buffer_height [um [[$buffer getMaster] getHeight]]
    set halo 0.0
    set halo_box [$buffer getHalo]
    if {$halo_box ne "NULL" && $halo_box ne ""} {
        set halo [um [$halo_box yMax]]
    }
    set height_t1 [expr {[um $band_bottom] + $buffer_height + $halo - [um $strip_bottom]}]
}

# T4: the west edge's ports at two M6 tracks each. The partitions' own
# chains leave the west edge, the top's chains stay.
set top_chains {}
foreach domain $::env(STRIP_SCAN_DOMAINS) {
    lassign [split $domain :] - first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        dict set top_chains $chain 1
    }
}
set west_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(phy_|lane_clk|lane_rst_n|mc_)} $name]} {
        continue
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> - chain] && ![dict exists $top_chains $chain]} {
        continue
    }
    incr west_ports
}
set height_t4 [expr {2.0 * $west_ports / $m6_per_um}]

# ============================================================================
# Report
# ============================================================================

set report [open $out_dir/strip_terms.txt w]
puts $report "database        $odb_file"
puts $report [format "strip           %.3f to %.3f um (%.3f um), die width %.3f um" \
    [um $strip_bottom] [um $strip_top] $strip_height [um [$die dx]]]
puts $report ""
puts $report "T2 tracks in the strip (straps within a spacing of a track remove it)"
foreach layer_name {M4 M6} {
    lassign [dict get $track_rows $layer_name] total straps free rate
    puts $report [format "  %-3s %6d tracks  %4d straps  %6d free  %7.3f per um" $layer_name $total $straps $free $rate]
}
puts $report [format "  sum %7.3f tracks per um, %.3f at %.0f%%" \
    $tracks_per_um [expr {$track_share * $tracks_per_um}] [expr {100 * $track_share}]]
puts $report [format "T2 nets counted %d, spanning %d" $counted_nets [llength $spans]]
puts $report [format "T2 densest cut  %d nets at x = %.3f to %.3f um" $best [um $best_from] [um $best_to]]
foreach {class number} [lsort -stride 2 -index 1 -integer -decreasing $best_classes] {
    if {$number > 0} {
        puts $report [format "  %-28s %6d  %5.1f%%" [class_label $class] $number [expr {100.0 * $number / $best}]]
    }
}
puts $report [format "T2 height       %.2f um" $height_t2]
puts $report [format "T2 profile, nets at every %.0f um from x = 0, ten to a line" $cut_step]
set counts [lmap sample $samples {lindex $sample 1}]
for {set first 0} {$first < [llength $counts]} {incr first 10} {
    puts $report [format "  %6.1f  %s" [expr {$first * $cut_step}] \
        [join [lmap number [lrange $counts $first [expr {$first + 9}]] {format %5d $number}] ""]]
}
puts $report ""
puts $report [format "T3 cells in the strip: %d synthesized (%.1f um2), %d placed (%.1f um2)" \
    [llength $cells_synth] [total_area $cells_synth] [llength $cells_all] [total_area $cells_all]]
puts $report [format "   below the strip: %d cells (%.1f um2); taps, end caps and fill %.1f um2 left out" \
    $outside_count $outside_area $physical_area]
puts $report [format "T3 synthesized  %.1f um2 in %.0f um from x = %.3f um, height %.2f um" \
    $synth_area $window $synth_x $height_t3_synth]
puts $report [format "T3 all placed   %.1f um2 in %.0f um from x = %.3f um, height %.2f um" \
    $all_area $window $all_x $height_t3_all]
puts $report ""
if {$height_t1 ne ""} {
    puts $report [format "T1 buffer       %.3f + %.3f + %.3f - %.3f = %.2f um" \
        [um $band_bottom] $buffer_height $halo [um $strip_bottom] $height_t1]
} else {
    puts $report "T1 buffer       no capture buffer in the database"
}
puts $report [format "T4 west ports   %d at 2 tracks on M6, %.2f um" $west_ports $height_t4]
close $report

set csv [open $out_dir/terms.csv w]
puts $csv "stage,strip_um,t1_um,t2_nets,t2_x_um,t2_um,t3_synthesized_um,t3_all_um,t4_ports,t4_um"
puts $csv [join [list [file rootname [file tail $odb_file]] [format %.2f $strip_height] \
    [expr {$height_t1 eq "" ? "-" : [format %.2f $height_t1]}] $best [format %.1f [um $best_from]] \
    [format %.2f $height_t2] [format %.2f $height_t3_synth] [format %.2f $height_t3_all] \
    $west_ports [format %.2f $height_t4]] ,]
close $csv

set csv [open $out_dir/cut_profile.csv w]
puts $csv [join [concat x_um nets [lmap class $classes {class_label $class}]] ,]
foreach sample $samples {
    lassign $sample x nets counts
    puts $csv [join [concat [format %.1f $x] $nets [lmap class $classes {dict get $counts $class}]] ,]
}
close $csv

set csv [open $out_dir/densest_cut_nets.csv w]
puts $csv "net,class,xmin_um,xmax_um,sources,sinks"
set cut [expr {($best_from + $best_to) / 2.0}]
foreach span [lsort -index 2 $spans] {
    lassign $span xmin xmax class name sources sinks
    if {$xmin < $cut && $xmax > $cut} {
        puts $csv [join [list $name [class_label $class] [format %.3f [um $xmin]] [format %.3f [um $xmax]] \
            [join $sources " "] [join $sinks " "]] ,]
    }
}
close $csv

set csv [open $out_dir/cell_windows.csv w]
puts $csv "x_um,synthesized_um2,all_um2"
set sorted_synth [lsort -real -index 0 $cells_synth]
set sorted_all   [lsort -real -index 0 $cells_all]
for {set x 0.0} {$x + $window <= [um [$die xMax]] + $cut_step} {set x [expr {$x + $cut_step}]} {
    set sums {}
    foreach cells [list $sorted_synth $sorted_all] {
        set sum 0.0
        foreach cell $cells {
            if {[lindex $cell 0] >= $x + $window} {
                break
            }
            if {[lindex $cell 0] >= $x} {
                set sum [expr {$sum + [lindex $cell 1]}]
            }
        }
        lappend sums [format %.1f $sum]
    }
    puts $csv [join [concat [format %.1f $x] $sums] ,]
}
close $csv

puts "strip_terms: T2 [format %.2f $height_t2] um, T3 [format %.2f $height_t3_synth] / [format %.2f $height_t3_all] um"
