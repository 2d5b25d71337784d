# ----------------------------------------------------------------------------
# stage_instances.tcl : instance names of one saved stage
# ----------------------------------------------------------------------------

set database $::env(REPAIR_DB)
if {![file readable $database]} {
    error "stage_instances: cannot read $database"
}
read_db $database

# Fill and taps carry the distribution source type and are left out
set count 0
set list [open $::env(REPAIR_LIST).tmp w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getSourceType] ne "DIST"} {
        puts $list [$inst getName]
        incr count
    }
}
close $list
if {$count == 0} {
    error "stage_instances: no instances in $database"
}
file rename -force $::env(REPAIR_LIST).tmp $::env(REPAIR_LIST)
puts "stage_instances: $count instances in [file tail $database]"
