# ----------------------------------------------------------------------------
# level_parasitics.tcl : netlist and SPEF of one level's layout
# ----------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}

# ============================================================================
# Parasitics
# ============================================================================

# A placed layout has no wires, so its nets are estimated as the flow's own
# placement report does: kit layer values, clock nets on M5.
switch $::env(CHECK_PARASITICS) {
    placement {
        source $::env(CHECK_RC_SCRIPT)
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
    }
    extracted {
        extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
        write_spef $::env(CHECK_SPEF)
    }
    default {
        error "unknown parasitics '$::env(CHECK_PARASITICS)'"
    }
}

# ============================================================================
# Netlist
# ============================================================================

# Taps and fill hold no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
