# ----------------------------------------------------------------------------
# timing_session.tcl : libraries, netlists, parasitics and constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# A partition with neither netlist nor view is linked as an empty box with a
# warning only, so stop here instead
set empty {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        lappend empty [get_full_name $cell]
    }
}
if {[llength $empty]} {
    error "no netlist or timing view for [join $empty {, }]"
}

# The top's file first, then each partition's under its instance
foreach {path spef} $::env(CHECK_SPEFS) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Port budgets follow the mean clock arrival, as at sign-off, only once the
# clock is propagated
set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
foreach sdc $::env(CHECK_SDCS) {
    read_sdc $sdc
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
