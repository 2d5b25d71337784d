# ----------------------------------------------------------------------------
# report_place.tcl : timing, congestion and views of a placed level
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

set out_dir $::env(LEVEL_BUILD)/place
file mkdir $out_dir

estimate_parasitics -placement

# ============================================================================
# Timing at each corner
# ============================================================================

set summary [open $out_dir/summary.txt w]
foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold  [sta::worst_slack -min -corner $corner]
    set tns   [sta::total_negative_slack -max -corner $corner]
    puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner $setup $tns $hold]
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $out_dir/setup_$corner.txt
    report_checks -path_delay max -corner $corner -group_path_count 3 -fields {fanout cap slew} >> $out_dir/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $out_dir/hold_$corner.txt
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
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_def $out_dir/$::env(DESIGN_NAME).def

# ============================================================================
# Congestion
# ============================================================================

# A global route in this session only, for its overflow
with_output_to_variable route_text {
    global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
}
set routes [open $out_dir/global_route.txt w]
puts $routes $route_text
close $routes
foreach line [split $route_text \n] {
    if {[regexp {^\s*Total\s} $line]} {
        puts $summary "global route: [string trim $line]"
    }
}
close $summary
