# ----------------------------------------------------------------------------
# vostok_rdp.func.sdc : read data path top, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The grade sets the period: 1000 ps at 1.0 GHz, 909 ps at 1.1 GHz. The
# layout is closed at 909 ps and signed off at both.
set core_period $::env(CORE_PERIOD_PS)
set csr_period  [expr {2 * $core_period}]

create_clock -name core_clk -period $core_period [get_ports core_clk]

# csr_clk is core_clk divided by two upstream with the same rising edge, so
# the paths between the two are timed and need no exception.
create_clock -name csr_clk -period $csr_period -waveform [list 0 $core_period] [get_ports csr_clk]

for {set byte 0} {$byte < 8} {incr byte} {
    create_clock -name lane_clk$byte -period $core_period [get_ports "lane_clk\[$byte\]"]
}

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

# The capture SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Its 50 ps setup and hold take a margin too: 21% on setup (10.5 ps, past
# the 10.3 ps spread of DFFHQNx1 between TT and SS) and 10% on hold (5 ps).
# The timer applies a check's early derate to hold and its late one to setup.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_check 1.21 [get_lib_cells */fakeram_256x128]

# ============================================================================
# Drivers and loads
# ============================================================================

set phy_inputs [get_ports {phy_sym_* phy_vld[*] lane_rst_n[*]}]
set axi_inputs [get_ports -filter "direction == input" axi_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $phy_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk csr_clk lane_clk[*] scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n csr_rst_n scan_in[*] scan_en test_mode}]

set_load 10 [all_outputs]

# ============================================================================
# lane_clk0 to lane_clk7: PHY symbols and lane resets
# ============================================================================

# The PHY budget counts from lane_clk at the pin, as at the partition, so the
# tree latency inside the partition is not credited.
for {set byte 0} {$byte < 8} {incr byte} {
    set ports [get_ports "phy_sym_$byte\[*\] phy_vld\[$byte\] lane_rst_n\[$byte\]"]
    set_input_delay -clock lane_clk$byte -max 350 $ports
    set_input_delay -clock lane_clk$byte -min  40 $ports
}

# ============================================================================
# core_clk: controller read streams and core reset
# ============================================================================

set core_outside [at_mean_arrival core_clk]

set_output_delay {*}$core_outside -max 450 [get_ports mc_*]
set_output_delay {*}$core_outside -min   0 [get_ports mc_*]

# The core reset leaves the chip's reset synchronizer beside the west edge
# and must reach the output valid flops across the strip within the cycle,
# so 400 ps is budgeted outside and the rest of the cycle inside.
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min   0 [get_ports core_rst_n]

# ============================================================================
# csr_clk: AXI4-Lite and register reset
# ============================================================================

set csr_outside [at_mean_arrival csr_clk]

set_input_delay  {*}$csr_outside -max 900 [concat $axi_inputs [get_ports csr_rst_n]]
set_input_delay  {*}$csr_outside -min   0 [concat $axi_inputs [get_ports csr_rst_n]]
set_output_delay {*}$csr_outside -max 900 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$csr_outside -min   0 [get_ports -filter "direction == output" axi_*]

# ============================================================================
# Scan ports outside shift
# ============================================================================

# scan_en holds the scan inputs off in this mode, but the flops still check
# them, so each chain keeps the budget of its own domain: six lane chains and
# two core chains in each partition, then 13 core and 3 CSR chains.
proc chain_ports {port first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "$port\[$chain\]"
    }
    return [get_ports $names]
}

set chain_share [expr {0.5 * $core_period}]

for {set byte 0} {$byte < 8} {incr byte} {
    set first [expr {8 * $byte}]
    set_input_delay  -clock lane_clk$byte -max 350 [chain_ports scan_in  $first [expr {$first + 5}]]
    set_input_delay  -clock lane_clk$byte -min  40 [chain_ports scan_in  $first [expr {$first + 5}]]
    set_output_delay -clock lane_clk$byte -max $chain_share [chain_ports scan_out $first [expr {$first + 5}]]
    set_output_delay -clock lane_clk$byte -min   0 [chain_ports scan_out $first [expr {$first + 5}]]

    set_input_delay  {*}$core_outside -max $chain_share [chain_ports scan_in  [expr {$first + 6}] [expr {$first + 7}]]
    set_input_delay  {*}$core_outside -min   0 [chain_ports scan_in  [expr {$first + 6}] [expr {$first + 7}]]
    set_output_delay {*}$core_outside -max $chain_share [chain_ports scan_out [expr {$first + 6}] [expr {$first + 7}]]
    set_output_delay {*}$core_outside -min   0 [chain_ports scan_out [expr {$first + 6}] [expr {$first + 7}]]
}

set_input_delay  {*}$core_outside -max $chain_share [chain_ports scan_in  64 76]
set_input_delay  {*}$core_outside -min   0 [chain_ports scan_in  64 76]
set_output_delay {*}$core_outside -max $chain_share [chain_ports scan_out 64 76]
set_output_delay {*}$core_outside -min   0 [chain_ports scan_out 64 76]

set_input_delay  {*}$csr_outside -max 900 [chain_ports scan_in  77 79]
set_input_delay  {*}$csr_outside -min   0 [chain_ports scan_in  77 79]
set_output_delay {*}$csr_outside -max 900 [chain_ports scan_out 77 79]
set_output_delay {*}$csr_outside -min   0 [chain_ports scan_out 77 79]

# scan_in and scan_out carry data only while shifting, and the chains of the
# strip reach the west edge from up to a millimetre away, so in this mode
# their paths may take eight core cycles. make check-scan-exceptions proves
# on the routed netlists of both levels that, with scan_en and test_mode at
# 0, scan_in reaches no register's next state or clock and no output, and
# that each scan_out carries one scan flop's output through buffers and
# inverters alone. That scan_out is sampled only in shift mode is the rule
# of section 6 of the interface specification.
set_multicycle_path -setup 8 -from [get_ports scan_in*]
set_multicycle_path -hold  7 -from [get_ports scan_in*]
set_multicycle_path -setup 8 -to   [get_ports scan_out*]
set_multicycle_path -hold  7 -to   [get_ports scan_out*]
