# ----------------------------------------------------------------------------
# rdp_lane.shift_scan_late.sdc : shift-mode repair with scan_clk late
# ----------------------------------------------------------------------------

# The top feeds scan_clk to the scan_clk pin and, through its root
# multiplexer, to the core_clk pin, by two trunks that share no buffer, so
# the two pins see the edge up to 30 ps apart at FF once derated. Layout
# repairs hold with either pin 40 ps late, so the paths between the lane
# and the core registers keep that margin. The port budgets stay as the
# plain file sets them, since they count from a register that moves with
# its clock. Sign-off times shift mode from the plain file alone.
source [file join [file dirname [info script]] rdp_lane.shift.sdc]

# The top's own repair sees the partition through its functional views
# alone, so its delay from the scan_in ports into the chains goes unrepaired
# there. Flat timing read that delay up to 8 ps short of the budget below
# (scan_in[5] into u_lane0), so layout repairs the chains' inputs for an
# arrival 15 ps earlier.
set_input_delay {*}$scan_outside -min -15 [get_ports {scan_in[*]}]

set_clock_latency -source 40 [get_ports scan_clk]
