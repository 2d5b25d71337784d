# ----------------------------------------------------------------------------
# estimate_rules.tcl : layout tool hook, estimates from sign-off's values
# ----------------------------------------------------------------------------
# Every stage reads this in place of the platform's setRC.tcl
# (LAYER_PARASITICS_FILE), and the hooks source it again behind any
# set_wire_rc, which ends laypnr's estimate by rules for every wire.

source $::env(PLATFORM_DIR)/setRC.tcl

# Via resistances in kilohms, as sign-off sets them before its extraction.
# laypnr's estimate takes vias from set_layer_rc -via and not from the
# rules: ten times these values moved the top's 100 worst setup ends at SS
# by 139 ps on average on release 1.2's global routes (run R96).
foreach {via kilohms} {V1 0.0172 V2 0.0172 V3 0.0172 V4 0.0118 V5 0.0118 V6 0.0082 V7 0.0082 V8 0.0063 V9 0.0063} {
    set_layer_rc -via $via -resistance $kilohms
}

# laypnr's default estimate foretells extraction only from rules that the
# session has read, and otherwise takes the platform's wire values: on the
# top's core trunk that read the core registers' clock 48 ps late at FF.
# -flow keeps the rules in force when the platform's setRC.tcl runs again.
set_extraction_rules_file -flow $::env(RCX_RULES)
puts "estimate_rules: estimates follow [file tail $::env(RCX_RULES)] and sign-off's via resistances"
