# ----------------------------------------------------------------------------
# estimate_rules.tcl : layout tool hook, estimates from the extraction rules
# ----------------------------------------------------------------------------
# laypnr's default estimate foretells extraction only from rules that the
# session has read, and otherwise takes the platform's wire values: on the
# top's core trunk that read the core registers' clock 48 ps late at FF.
# -flow keeps the rules in force when the platform's setRC.tcl runs again.

set_extraction_rules_file -flow $::env(RCX_RULES)
puts "estimate_rules: estimates follow [file tail $::env(RCX_RULES)]"
