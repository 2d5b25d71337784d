# ----------------------------------------------------------------------------
# write_views.tcl : abstract and timing view of a placed or routed block
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# clock-to-output and hide hold at the top.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# Behind the clock tree the clocks are propagated, so the view carries the
# block's own insertion delay, and the wires are extracted once routed
if {$::env(PARASITICS) eq "extracted"} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# The hand-off's views read the parasitics of sign-off's extractor, named by
# VIEW_SPEF. The layout's own views keep the layout tool's extraction, which
# the frozen top was placed and routed against.
if {$::env(PARASITICS) eq "extracted"} {
    set_propagated_clock [all_clocks]
    if {[info exists ::env(VIEW_SPEF)]} {
        read_spef $::env(VIEW_SPEF)
    } else {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $out_dir/$::env(DESIGN_NAME)_$corner.spef
        read_spef $out_dir/$::env(DESIGN_NAME)_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out_dir/$::env(DESIGN_NAME)_$corner.lib

# Every layer that the block uses is closed over its area, so the top routes
# over it on M7 alone and reaches its pins at the edges.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
}
