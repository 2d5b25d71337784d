# ----------------------------------------------------------------------------
# rdp_lane.shift_core_late.sdc : shift-mode repair with core_clk late
# ----------------------------------------------------------------------------

# The top feeds scan_clk to the scan_clk pin and, through its root
# multiplexer, to the core_clk pin, by two trunks that share no buffer, so
# the two pins see the edge up to 30 ps apart at FF once derated. Layout
# repairs hold with either pin 40 ps late, so the paths between the lane
# and the core registers keep that margin. The port budgets stay as the
# plain file sets them, since they count from a register that moves with
# its clock. Sign-off times shift mode from the plain file alone.
source [file join [file dirname [info script]] rdp_lane.shift.sdc]

set_clock_latency -source 40 [get_ports core_clk]
