# ----------------------------------------------------------------------------
# level_layout.tcl : final netlist and abstract of a routed level
# ----------------------------------------------------------------------------

# HANDOFF_DB can name another database of the level
if {[info exists ::env(HANDOFF_DB)]} {
    read_db $::env(HANDOFF_DB)
} else {
    read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
}

# Fill, taps and decaps have supply pins only and no timing view, so they
# stay out of the netlist that integration links against Liberty
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# Closed over every layer in use, as the partition's own abstract is
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

puts "level_layout: done"
