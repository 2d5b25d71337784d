# ----------------------------------------------------------------------------
# clock_trunk_layers.tcl : layout tool hook holding the trunk to its layers
# ----------------------------------------------------------------------------
# laypnr's set_routing_layers -clock binds every clock net that reaches no
# register or macro, the leaf trees' upper levels too. set_net_routing binds
# the trunk's nets alone, found by their non-default rule.

set trunk {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk [$net getName]
    }
}
if {![llength $trunk]} {
    error "clock_trunk_layers: no net carries the clock_trunk rule"
}
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunk]
puts "clock_trunk_layers: [llength $trunk] trunk nets on $::env(CLOCK_TRUNK_LAYERS)"
