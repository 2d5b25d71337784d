# ----------------------------------------------------------------------------
# flat_skew.sdc : clocks of the flat skew case, functional mode
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name lane_clk$lane -period 1000 [get_ports "lane_clk\[$lane\]"]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
