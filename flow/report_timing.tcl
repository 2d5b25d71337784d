# ----------------------------------------------------------------------------
# report_timing.tcl : timing, clocks and size of a saved stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

# ============================================================================
# Parasitics and modes
# ============================================================================

# A placement is estimated from the extraction rules that the stage's
# session reads, as the repairs estimate it. A routed stage is extracted.
# The modes' constraints are read on these wires, as sign-off reads them,
# and the scenes that they add get the same wires.
proc load_parasitics {out_dir} {
    switch $::env(PARASITICS) {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        extracted {
            set spef $out_dir/$::env(DESIGN_NAME).spef
            if {![file exists $spef]} {
                extract_parasitics -ext_model_file $::env(RCX_RULES)
                write_spef $spef
            }
            read_spef $spef
        }
    }
}

file delete $out_dir/$::env(DESIGN_NAME).spef
load_parasitics $out_dir
set mode_parasitics [list load_parasitics $out_dir]
source [file join [file dirname [info script]] timing_modes.tcl]
load_parasitics $out_dir

# ============================================================================
# Timing in each mode and corner
# ============================================================================

set scenes [lmap scene [sta::scenes] {$scene name}]
set summary [open $out_dir/summary.txt w]
foreach scene $scenes {
    set setup [sta::worst_slack -max -scene $scene]
    set hold  [sta::worst_slack -min -scene $scene]
    set tns   [sta::total_negative_slack -max -scene $scene]
    puts $summary [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $scene $setup $tns $hold]
    report_checks -path_delay max -scene $scene -group_path_count 10 -format end > $out_dir/setup_$scene.txt
    report_checks -path_delay max -scene $scene -group_path_count 3 -fields {fanout cap slew} >> $out_dir/setup_$scene.txt
    report_checks -path_delay min -scene $scene -group_path_count 10 -format end > $out_dir/hold_$scene.txt
    report_checks -path_delay min -scene $scene -group_path_count 3 -fields {fanout cap slew} >> $out_dir/hold_$scene.txt
}

# ============================================================================
# Clock trees
# ============================================================================

# Latency and skew at the register and SRAM clock pins, each scene alone
foreach scene $scenes {
    with_output_to_variable latency {
        report_clock_latency -scenes $scene -include_internal_latency
    }
    with_output_to_variable skew {
        report_clock_skew -scenes $scene
    }
    set clocks [open $out_dir/clocks_$scene.txt w]
    puts $clocks $latency
    puts $clocks $skew
    close $clocks
}

# ============================================================================
# Size
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set counted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(HB\dxp67|BUFx\d+f?)_} [$master getName] -> kind]} {
            dict incr counted $kind
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "buffers and delay cells: [lsort -stride 2 -index 0 $counted]"
close $summary
