# ----------------------------------------------------------------------------
# rdp_lane.shift_scan_late.sdc : shift-mode repair with scan_clk late
# ----------------------------------------------------------------------------

# The top feeds scan_clk to the scan_clk pin and, through its root
# multiplexer, to the core_clk pin, by two trunks that share no buffer, so
# the two pins see the edge up to 30 ps apart at FF once derated. Layout
# repairs hold with either pin 40 ps late, so the paths between the lane
# and the core registers keep that margin. Sign-off times shift mode from
# the plain file, with the port budgets that are left out here.
source [file join [file dirname [info script]] rdp_lane.shift.sdc]

unset_input_delay  [all_inputs]
unset_output_delay [all_outputs]

set_clock_latency -source 40 [get_ports scan_clk]
