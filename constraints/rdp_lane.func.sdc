# ----------------------------------------------------------------------------
# rdp_lane.func.sdc : byte-lane partition, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The grade sets the period: 1000 ps at 1.0 GHz, 909 ps at 1.1 GHz. The
# layout is closed at 909 ps and signed off at both.
set core_period $::env(CORE_PERIOD_PS)

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_clk -period $core_period [get_ports lane_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: every clock root selects its functional clock
set_case_analysis 0 [get_ports test_mode]

# Functional mode: flops load D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held by the tester outside shift, and the clock muxes ignore it
set_case_analysis 0 [get_ports scan_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The two-clock SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Its 50 ps setup and hold take a margin too: 21% on setup (10.5 ps, past
# the 10.3 ps spread of DFFHQNx1 between TT and SS) and 10% on hold (5 ps).
# The timer applies a check's early derate to hold and its late one to setup.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_check 1.21 [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set phy_inputs  [get_ports {phy_sym[*] phy_vld lane_rst_n}]
set top_inputs  [get_ports {core_rst_n cfg_* fifo_release fifo_rd_en}]
set top_outputs [get_ports {fifo_level[*] fifo_underrun fifo_overrun rd_* sts_*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $phy_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lane_clk core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $top_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in[*] scan_en test_mode scan_clk}]

set_load 10 [all_outputs]

# ============================================================================
# lane_clk: PHY symbols and lane reset
# ============================================================================

# The PHY budget counts from lane_clk at the pin, not from the mean arrival at
# the L1 flops, so the input hold is judged with the full tree latency.
set_input_delay -clock lane_clk -max 350 $phy_inputs
set_input_delay -clock lane_clk -min  40 $phy_inputs

# ============================================================================
# core_clk: read data, FIFO control and configuration from the top
# ============================================================================

# The cycle at the north edge is split between the levels. Outputs leave the
# C1 register and reach the top's C2 register and compare slice directly above
# the partition, so the top takes half the cycle. fifo_rd_en and fifo_release
# come from an alignment unit up to about 300 um away and take 60% of it,
# which leaves the partition the rest less uncertainty (370 ps at 1.0 GHz,
# 334 ps at 1.1 GHz) to the SRAM read enables and the read pointer. The
# configuration and the resets are registered near the partition at the top.
set core_outside [at_mean_arrival core_clk]
set top_share    [expr {0.5 * $core_period}]
set read_share   [expr {0.6 * $core_period}]

set_input_delay {*}$core_outside -max $read_share [get_ports {fifo_release fifo_rd_en}]
set_input_delay {*}$core_outside -min 0           [get_ports {fifo_release fifo_rd_en}]
set_input_delay {*}$core_outside -max $top_share  [get_ports {core_rst_n cfg_*}]
set_input_delay {*}$core_outside -min 0           [get_ports {core_rst_n cfg_*}]

set_output_delay {*}$core_outside -max $top_share $top_outputs
set_output_delay {*}$core_outside -min 0          $top_outputs

# ============================================================================
# Scan ports outside shift
# ============================================================================

# scan_en holds the scan inputs off in this mode, but the flops still check
# them, so each chain keeps the budget of its own domain. The lane chains
# count from the mean arrival like the core ones, because only the PHY word
# is timed against lane_clk at the pin.
set lane_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set lane_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set core_scan_in  [get_ports {scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[6] scan_out[7]}]

set lane_outside [at_mean_arrival lane_clk]

set_input_delay  {*}$lane_outside -max 350        $lane_scan_in
set_input_delay  {*}$lane_outside -min  40        $lane_scan_in
set_output_delay {*}$lane_outside -max $top_share $lane_scan_out
set_output_delay {*}$lane_outside -min 0          $lane_scan_out

set_input_delay  {*}$core_outside -max $top_share $core_scan_in
set_input_delay  {*}$core_outside -min 0          $core_scan_in
set_output_delay {*}$core_outside -max $top_share $core_scan_out
set_output_delay {*}$core_outside -min 0          $core_scan_out

# ============================================================================
# Crossings between lane_clk and core_clk
# ============================================================================

# Every crossing passes an rdp_sync (Gray pointers, reset status, overrun,
# configuration toggles) or is a word held stable by one (the configuration
# copy). Hold between the asynchronous clocks means nothing, while the data
# path stays bounded to 800 ps for the synchronizers and the Gray spread.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
