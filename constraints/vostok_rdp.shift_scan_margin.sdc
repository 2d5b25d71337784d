# ----------------------------------------------------------------------------
# vostok_rdp.shift_scan_margin.sdc : shift-mode repair budgets of the top
# ----------------------------------------------------------------------------

# The partitions' chains enter from ports straight above each partition, so
# only repair gives their first flops the hold they need. The top's repair
# reads that hold from the partitions' two-mode views, and flat timing read
# hold into the chains up to 10 ps short (run R65, scan_in[51] into
# u_lane6, with the functional views alone), so layout repairs the chains'
# inputs for an arrival 10 ps earlier. Sign-off times shift mode from the
# plain file alone. With the estimates on the extraction rules, release
# 1.2's global routes still read these 64 ends from 6.2 ps harsher to 11.8
# ps kinder than sign-off (run R96), so the margin stays.
source [file join [file dirname [info script]] vostok_rdp.shift.sdc]

set partition_chains {}
for {set chain 0} {$chain < 64} {incr chain} {
    lappend partition_chains "scan_in\[$chain\]"
}
set_input_delay {*}$scan_outside -min -10 [get_ports $partition_chains]

# The PHY inputs reach their partition pins over a few microns, and on the
# extracted wires of run R66 every one met shift-mode hold at FF by 20 ps
# or more without repair cells. Global routing read them up to 22 ps short
# (2,567 pins), and its repair put 6,152 buffers on them. Layout takes their
# arrival 25 ps later, so that estimate no longer buys cells. Sign-off times
# them from the plain file. Most of that disagreement was the platform's
# wire values: on release 1.2's global routes, timed as sign-off constrains
# them, the old estimate read these 3,040 ends 16.6 ps harsher on average
# and up to 28.1 ps, the estimate on the extraction rules from 6.7 ps
# harsher to 2.5 ps kinder (run R96). The placement estimate on the same
# rules still reads them 3.8 to 9.7 ps kinder, so the margin stays until a
# layout made with the rules shows agreement.
set_input_delay {*}$scan_outside -min 25 [get_ports {phy_sym_* phy_vld[*] lane_rst_n[*]}]
