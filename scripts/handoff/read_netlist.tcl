# ----------------------------------------------------------------------------
# read_netlist.tcl : read-back of a level's netlist, parasitics and SDC
# ----------------------------------------------------------------------------

set design  $::env(HANDOFF_DESIGN)
set corners $::env(HANDOFF_CORNERS)

# ============================================================================
# Netlist
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# A cell without a timing view links as an empty box with a warning only
set empty {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        lappend empty [get_full_name $cell]
    }
}
if {[llength $empty]} {
    error "[llength $empty] cells without a timing view: [lrange $empty 0 9]"
}
puts "read_netlist: $design [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The SDC's loads come first, as the timer reads a later load wrongly until
# the parasitics are read again
read_sdc $::env(HANDOFF_SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
set_propagated_clock [all_clocks]

puts "read_netlist: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
foreach corner $corners {
    puts [format "read_netlist: %-8s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

puts "read_netlist: done"
