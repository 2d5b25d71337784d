# ----------------------------------------------------------------------------
# parasitics.tcl : parasitics of a routed level as sign-off extracts them
# ----------------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Ohms a cut, as sign-off sets them before its extraction: the platform's
# via values (setRC.tcl gives V1 to V8 in kilohms), with V9 as V8
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The rules hold one model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)

puts "parasitics: done"
