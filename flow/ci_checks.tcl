# ----------------------------------------------------------------------------
# ci_checks.tcl : constraints, macros and supplies of a saved stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set checks  $::env(CHECKS)
set failures 0
proc verdict {check ok text} {
    global failures
    if {$ok} {
        puts "ci_checks: pass $check $text"
    } else {
        puts "ci_checks: FAIL $check $text"
        incr failures
    }
}

# ============================================================================
# Constraints
# ============================================================================

# A query that matches nothing only warns, so the warnings are collected
with_output_to_variable sdc_text { read_sdc $::env(SDC) }
source $::env(PLATFORM_DIR)/setRC.tcl
puts $sdc_text

if {"constraints" in $checks} {
    set unmatched [regexp -all -line {^.*(not found|matches nothing|no match).*$} $sdc_text]
    verdict sdc [expr {$unmatched == 0}] "$unmatched queries match nothing"

    estimate_parasitics -placement
    with_output_to_variable setup_text { check_setup -verbose }
    puts $setup_text
    verdict constrained [expr {![regexp {(?i)warning|error} $setup_text]}] "check_setup: [llength [split [string trim $setup_text] \n]] lines"
}

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst [expr {"macros" in $checks ? $macros : {}}] {
    set name [$inst getName]
    set box  [$inst getBBox]
    set status [$inst getPlacementStatus]
    verdict macro_fixed [expr {$status in {FIRM LOCKED FIXED COVER}}] "$name is $status"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict macro_inside $inside "$name lies in the core"
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
    verdict macro_grid $on_grid "$name starts on a site"
}

for {set i 0} {"macros" in $checks && $i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
        if {!$apart} {
            verdict macro_overlap 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================

set open 0
foreach inst [expr {"supplies" in $checks ? [$block getInsts] : {}}] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                puts "ci_checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {"supplies" in $checks} {
    verdict supply_pins [expr {$open == 0}] "$open supply pins not on their net"
}

# The grid is checked before the first global placement moves the cells off
# their rows. The tie cells placed beside their ports are legalized first,
# in this session only.
if {"grid" in $checks} {
    detailed_placement
}
foreach net [expr {"grid" in $checks ? {VDD VSS} : {}}] {
    set failed [catch {with_output_to_variable grid_text { check_power_grid -net $net }} message]
    puts $grid_text
    verdict grid_$net [expr {!$failed && ![regexp {(?i)unconnected|warning|error} $grid_text]}] "check_power_grid $net $message"
}

puts "ci_checks: $failures failures in $checks on $::env(STAGE)"
