# ----------------------------------------------------------------------------
# crossings.sdc : partition crossings for flat timing, functional mode
# ----------------------------------------------------------------------------
# Units are ps.

# The top's constraints leave the crossings inside each partition to the
# partition's own, so the flat run repeats them for every lane clock: 800 ps
# of data path between each lane clock and core_clk, and no hold check.
foreach lane_clock [get_clocks lane_clk*] {
    set_max_delay 800 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
    set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
}
