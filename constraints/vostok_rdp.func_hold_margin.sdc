# ----------------------------------------------------------------------------
# vostok_rdp.func_hold_margin.sdc : functional repair with CSR hold margin
# ----------------------------------------------------------------------------

# Sign-off's extraction read hold from the lane banks into the lane control
# registers (csr_clk to core_clk) 7 ps worse at FF than the layout's: -4.6
# ps on g_byte[7].u_regs.shift_q[24] to g_byte[7].u_ctrl.cfg_shift[24] in
# run R71, where the layout read +2.8 ps. Layout repairs these paths with
# 10 ps more hold uncertainty. Sign-off times the functional mode from the
# plain file alone.
#
# The margin stays with the estimates on the extraction rules. On release
# 1.2's global routes they still read the 100 worst of these ends 5.4 ps
# kinder than sign-off on average and up to 15.3 ps (run R96). The cause
# is the clock trunks and not the layer values: the estimate reads each
# stage of the core trunk up to 5.5 ps fast at FF, so device 0's core
# registers are clocked 21 ps early against 13 ps for the CSR registers.
source [file join [file dirname [info script]] vostok_rdp.func.sdc]

set_clock_uncertainty -hold 20 -from [get_clocks csr_clk] -to [get_clocks core_clk]
