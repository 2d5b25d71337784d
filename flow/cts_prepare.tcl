# ----------------------------------------------------------------------------
# cts_prepare.tcl : estimate settings and the level's hook before the tree
# ----------------------------------------------------------------------------

# Every stage starts on estimates from the extraction rules and sign-off's
# via resistances. A set_wire_rc in the level's own hook ends the rules for
# every wire, so they are read again behind it, before the tree builder.
if {[info exists ::env(LEVEL_PRE_CTS_TCL)]} {
    source $::env(LEVEL_PRE_CTS_TCL)
}
source $::env(ESTIMATE_RULES_TCL)
