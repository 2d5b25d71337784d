# ----------------------------------------------------------------------------
# rdp_lane.shift.sdc : byte-lane partition, scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The top's core clock root also selects scan_clk in this mode, so the
# partition's core_clk pin carries the same clock as its scan_clk pin.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: every clock root selects scan_clk
set_case_analysis 1 [get_ports test_mode]

# lane_clk is held by the tester while it shifts
set_case_analysis 0 [get_ports lane_clk]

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

set data_inputs [all_inputs -no_clocks]
set data_inputs [delete_from_list $data_inputs [get_ports {test_mode lane_clk}]]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {phy_sym[*] phy_vld lane_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_clk core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n cfg_* fifo_release fifo_rd_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in[*] scan_en}]

set_load 10 [all_outputs]

# ============================================================================
# scan_clk: chains, scan enable and the held ports
# ============================================================================

# The tester drives every input and samples every output on scan_clk, and
# only the chains and scan_en change while it shifts. Inputs count from the
# mean arrival at the registers, as the top's scan ports do. Outputs count
# from scan_clk at the pin, because the lane tree lifts the mean some 80 ps
# above the core registers that launch them.
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 4000 $data_inputs
set_input_delay  {*}$scan_outside -min    0 $data_inputs
set_output_delay -clock scan_clk -max 4000 [all_outputs]
set_output_delay -clock scan_clk -min    0 [all_outputs]
