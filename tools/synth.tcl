# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------

set design   $::env(DESIGN_NAME)
set out_dir  $::env(SYNTH_DIR)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(NUM_CORES)

# ============================================================================
# Libraries
# ============================================================================

# SS corner in three thresholds. The macro views come last because the first
# library sets the time unit (ps) and theirs is ns.
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $macro_lib
}

# DFFHQx4 has no scan twin, the scan flops come from the scan swap, and the
# fractional-drive cells crowd the pin tracks.
set_dont_use {DFFHQx4_* SDF* *xp*_ASAP7_* *x1p*_ASAP7_* DFFL* DHL* DLL* ASYNC_* DFFASR*}

# Leakier thresholds cost more, which keeps SLVT under 28% of the cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ============================================================================
# Design
# ============================================================================

set read_options [list -top $design -include $::env(RTL_DIR)]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)

# Registers keep their RTL names and are neither merged nor dropped when
# constant, so the register checks and the equivalence proof pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Each constant output gets a tie cell of its own, which the scan stitch
# removes from scan_out
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ============================================================================
# Synthesis
# ============================================================================

file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results            > $out_dir/results.txt
report_cell_usage -flat   > $out_dir/cells.txt
report_estimate           > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record     $out_dir/registers.tsv
write_netlist             $out_dir/$design.v
