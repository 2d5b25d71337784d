# ----------------------------------------------------------------------------
# worst_paths_unclocked.sdc : partition constraints without a clock
# ----------------------------------------------------------------------------

# No clock is defined, so the session loads and times no path
set_case_analysis 0 [get_ports scan_en]
