# vostok_rdp.common: top-level macros, modes, budgets and power sources

# csr_clk is core_clk divided by two upstream, on the same rising edge
related_clocks = [["core_clk", "csr_clk"]]

# The timing audit of the shift mode at SS ran past the default hour with
# the partition's two-mode views on a loaded machine (run R60), so every
# time-out is doubled
patience = 6

# ============================================================================
# Macros
# ============================================================================

# The partition's FIFO SRAM, seen at the top inside each partition
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

# The hardened partition, with the views and the sign-off run of its own.
# One view a corner serves both modes, so each holds the functional and the
# shift-mode arcs, each under test_mode at its mode's value
# (make views-rdp_lane-func-shift).
[[macro]]
name   = "rdp_lane"
lef    = "build/flow/rdp_lane/views/rdp_lane.lef"
gds    = "build/flow/rdp_lane/results/asap7/rdp_lane/base/6_final.gds"
lib    = { slow = "build/flow/rdp_lane/views/rdp_lane_func_shift_slow.lib", typical = "build/flow/rdp_lane/views/rdp_lane_func_shift_typical.lib", fast = "build/flow/rdp_lane/views/rdp_lane_func_shift_fast.lib" }
report = "build/signoff_lane/report.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vostok_rdp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vostok_rdp.shift.sdc"]

# ============================================================================
# Port budgets, functional mode
# ============================================================================

# Lane resets, timed against their lane clock as the PHY word is
[[timing.port]]
name     = "lane_rst_n"
modes    = ["func"]
input_ns = [0.040, 0.350]
driver   = "BUFx2_ASAP7_75t_R"

# core reset from the chip's synchronizer beside the west edge
[[timing.port]]
name     = "core_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "csr_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.900]
driver   = "BUFx4_ASAP7_75t_R"

# Scan chains held off by scan_en, each with the budget of its domain. The
# lane chains count from their lane clock, which has no register at the top,
# the others from the mean arrival at the top's registers.
[[timing.port]]
name     = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[8]",
           "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[16]",
           "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[24]",
           "scan_in[25]", "scan_in[26]", "scan_in[27]", "scan_in[28]", "scan_in[29]", "scan_in[32]",
           "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]", "scan_in[40]",
           "scan_in[41]", "scan_in[42]", "scan_in[43]", "scan_in[44]", "scan_in[45]", "scan_in[48]",
           "scan_in[49]", "scan_in[50]", "scan_in[51]", "scan_in[52]", "scan_in[53]", "scan_in[56]",
           "scan_in[57]", "scan_in[58]", "scan_in[59]", "scan_in[60]", "scan_in[61]"]
modes    = ["func"]
input_ns = [0.040, 0.350]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
            "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]",
            "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]",
            "scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]", "scan_out[28]", "scan_out[29]",
            "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]",
            "scan_out[40]", "scan_out[41]", "scan_out[42]", "scan_out[43]", "scan_out[44]", "scan_out[45]",
            "scan_out[48]", "scan_out[49]", "scan_out[50]", "scan_out[51]", "scan_out[52]", "scan_out[53]",
            "scan_out[56]", "scan_out[57]", "scan_out[58]", "scan_out[59]", "scan_out[60]", "scan_out[61]"]
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 10

[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 0.500]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 10

# clocks and static test controls
[[timing.port]]
name   = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# ============================================================================
# Port budgets, shift mode
# ============================================================================

# The tester drives and samples every port on scan_clk
[[timing.port]]
name     = "phy_*"
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "lane_rst_n"
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ============================================================================
# Crossings
# ============================================================================

# ============================================================================
# Structure
# ============================================================================

# Registers are 32-bit words, so the decode ignores the byte offset
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "address bits 1 and 0 select a byte within a 32-bit register and are ignored by the decode"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first global placement"

# ============================================================================
# Power
# ============================================================================

# The top is fed from a bump array: 16 um pads on a 25 um step along three
# rows, VDD and VSS by turns, so each rail has a bump every 50 um. Each pad
# feeds the M9 straps of its own net that it covers, at five points along
# the pad on each.
[power]
sources.VDD = [
    ["M9", 15.128, 19.020], ["M9", 15.128, 22.020], ["M9", 15.128, 25.020], ["M9", 15.128, 28.020], ["M9", 15.128, 31.020],
    ["M9", 58.328, 19.020], ["M9", 58.328, 22.020], ["M9", 58.328, 25.020], ["M9", 58.328, 28.020], ["M9", 58.328, 31.020],
    ["M9", 63.728, 19.020], ["M9", 63.728, 22.020], ["M9", 63.728, 25.020], ["M9", 63.728, 28.020], ["M9", 63.728, 31.020],
    ["M9", 69.128, 19.020], ["M9", 69.128, 22.020], ["M9", 69.128, 25.020], ["M9", 69.128, 28.020], ["M9", 69.128, 31.020],
    ["M9", 106.928, 19.020], ["M9", 106.928, 22.020], ["M9", 106.928, 25.020], ["M9", 106.928, 28.020], ["M9", 106.928, 31.020],
    ["M9", 112.328, 19.020], ["M9", 112.328, 22.020], ["M9", 112.328, 25.020], ["M9", 112.328, 28.020], ["M9", 112.328, 31.020],
    ["M9", 117.728, 19.020], ["M9", 117.728, 22.020], ["M9", 117.728, 25.020], ["M9", 117.728, 28.020], ["M9", 117.728, 31.020],
    ["M9", 155.528, 19.020], ["M9", 155.528, 22.020], ["M9", 155.528, 25.020], ["M9", 155.528, 28.020], ["M9", 155.528, 31.020],
    ["M9", 160.928, 19.020], ["M9", 160.928, 22.020], ["M9", 160.928, 25.020], ["M9", 160.928, 28.020], ["M9", 160.928, 31.020],
    ["M9", 166.328, 19.020], ["M9", 166.328, 22.020], ["M9", 166.328, 25.020], ["M9", 166.328, 28.020], ["M9", 166.328, 31.020],
    ["M9", 209.528, 19.020], ["M9", 209.528, 22.020], ["M9", 209.528, 25.020], ["M9", 209.528, 28.020], ["M9", 209.528, 31.020],
    ["M9", 214.928, 19.020], ["M9", 214.928, 22.020], ["M9", 214.928, 25.020], ["M9", 214.928, 28.020], ["M9", 214.928, 31.020],
    ["M9", 258.128, 19.020], ["M9", 258.128, 22.020], ["M9", 258.128, 25.020], ["M9", 258.128, 28.020], ["M9", 258.128, 31.020],
    ["M9", 263.528, 19.020], ["M9", 263.528, 22.020], ["M9", 263.528, 25.020], ["M9", 263.528, 28.020], ["M9", 263.528, 31.020],
    ["M9", 268.928, 19.020], ["M9", 268.928, 22.020], ["M9", 268.928, 25.020], ["M9", 268.928, 28.020], ["M9", 268.928, 31.020],
    ["M9", 306.728, 19.020], ["M9", 306.728, 22.020], ["M9", 306.728, 25.020], ["M9", 306.728, 28.020], ["M9", 306.728, 31.020],
    ["M9", 312.128, 19.020], ["M9", 312.128, 22.020], ["M9", 312.128, 25.020], ["M9", 312.128, 28.020], ["M9", 312.128, 31.020],
    ["M9", 317.528, 19.020], ["M9", 317.528, 22.020], ["M9", 317.528, 25.020], ["M9", 317.528, 28.020], ["M9", 317.528, 31.020],
    ["M9", 355.328, 19.020], ["M9", 355.328, 22.020], ["M9", 355.328, 25.020], ["M9", 355.328, 28.020], ["M9", 355.328, 31.020],
    ["M9", 360.728, 19.020], ["M9", 360.728, 22.020], ["M9", 360.728, 25.020], ["M9", 360.728, 28.020], ["M9", 360.728, 31.020],
    ["M9", 366.128, 19.020], ["M9", 366.128, 22.020], ["M9", 366.128, 25.020], ["M9", 366.128, 28.020], ["M9", 366.128, 31.020],
    ["M9", 409.328, 19.020], ["M9", 409.328, 22.020], ["M9", 409.328, 25.020], ["M9", 409.328, 28.020], ["M9", 409.328, 31.020],
    ["M9", 414.728, 19.020], ["M9", 414.728, 22.020], ["M9", 414.728, 25.020], ["M9", 414.728, 28.020], ["M9", 414.728, 31.020],
    ["M9", 457.928, 19.020], ["M9", 457.928, 22.020], ["M9", 457.928, 25.020], ["M9", 457.928, 28.020], ["M9", 457.928, 31.020],
    ["M9", 463.328, 19.020], ["M9", 463.328, 22.020], ["M9", 463.328, 25.020], ["M9", 463.328, 28.020], ["M9", 463.328, 31.020],
    ["M9", 468.728, 19.020], ["M9", 468.728, 22.020], ["M9", 468.728, 25.020], ["M9", 468.728, 28.020], ["M9", 468.728, 31.020],
    ["M9", 506.528, 19.020], ["M9", 506.528, 22.020], ["M9", 506.528, 25.020], ["M9", 506.528, 28.020], ["M9", 506.528, 31.020],
    ["M9", 511.928, 19.020], ["M9", 511.928, 22.020], ["M9", 511.928, 25.020], ["M9", 511.928, 28.020], ["M9", 511.928, 31.020],
    ["M9", 517.328, 19.020], ["M9", 517.328, 22.020], ["M9", 517.328, 25.020], ["M9", 517.328, 28.020], ["M9", 517.328, 31.020],
    ["M9", 560.528, 19.020], ["M9", 560.528, 22.020], ["M9", 560.528, 25.020], ["M9", 560.528, 28.020], ["M9", 560.528, 31.020],
    ["M9", 565.928, 19.020], ["M9", 565.928, 22.020], ["M9", 565.928, 25.020], ["M9", 565.928, 28.020], ["M9", 565.928, 31.020],
    ["M9", 609.128, 19.020], ["M9", 609.128, 22.020], ["M9", 609.128, 25.020], ["M9", 609.128, 28.020], ["M9", 609.128, 31.020],
    ["M9", 614.528, 19.020], ["M9", 614.528, 22.020], ["M9", 614.528, 25.020], ["M9", 614.528, 28.020], ["M9", 614.528, 31.020],
    ["M9", 657.728, 19.020], ["M9", 657.728, 22.020], ["M9", 657.728, 25.020], ["M9", 657.728, 28.020], ["M9", 657.728, 31.020],
    ["M9", 663.128, 19.020], ["M9", 663.128, 22.020], ["M9", 663.128, 25.020], ["M9", 663.128, 28.020], ["M9", 663.128, 31.020],
    ["M9", 668.528, 19.020], ["M9", 668.528, 22.020], ["M9", 668.528, 25.020], ["M9", 668.528, 28.020], ["M9", 668.528, 31.020],
    ["M9", 706.328, 19.020], ["M9", 706.328, 22.020], ["M9", 706.328, 25.020], ["M9", 706.328, 28.020], ["M9", 706.328, 31.020],
    ["M9", 711.728, 19.020], ["M9", 711.728, 22.020], ["M9", 711.728, 25.020], ["M9", 711.728, 28.020], ["M9", 711.728, 31.020],
    ["M9", 717.128, 19.020], ["M9", 717.128, 22.020], ["M9", 717.128, 25.020], ["M9", 717.128, 28.020], ["M9", 717.128, 31.020],
    ["M9", 760.328, 19.020], ["M9", 760.328, 22.020], ["M9", 760.328, 25.020], ["M9", 760.328, 28.020], ["M9", 760.328, 31.020],
    ["M9", 765.728, 19.020], ["M9", 765.728, 22.020], ["M9", 765.728, 25.020], ["M9", 765.728, 28.020], ["M9", 765.728, 31.020],
    ["M9", 808.928, 19.020], ["M9", 808.928, 22.020], ["M9", 808.928, 25.020], ["M9", 808.928, 28.020], ["M9", 808.928, 31.020],
    ["M9", 814.328, 19.020], ["M9", 814.328, 22.020], ["M9", 814.328, 25.020], ["M9", 814.328, 28.020], ["M9", 814.328, 31.020],
    ["M9", 857.528, 19.020], ["M9", 857.528, 22.020], ["M9", 857.528, 25.020], ["M9", 857.528, 28.020], ["M9", 857.528, 31.020],
    ["M9", 862.928, 19.020], ["M9", 862.928, 22.020], ["M9", 862.928, 25.020], ["M9", 862.928, 28.020], ["M9", 862.928, 31.020],
    ["M9", 868.328, 19.020], ["M9", 868.328, 22.020], ["M9", 868.328, 25.020], ["M9", 868.328, 28.020], ["M9", 868.328, 31.020],
    ["M9", 906.128, 19.020], ["M9", 906.128, 22.020], ["M9", 906.128, 25.020], ["M9", 906.128, 28.020], ["M9", 906.128, 31.020],
    ["M9", 911.528, 19.020], ["M9", 911.528, 22.020], ["M9", 911.528, 25.020], ["M9", 911.528, 28.020], ["M9", 911.528, 31.020],
    ["M9", 916.928, 19.020], ["M9", 916.928, 22.020], ["M9", 916.928, 25.020], ["M9", 916.928, 28.020], ["M9", 916.928, 31.020],
    ["M9", 960.128, 19.020], ["M9", 960.128, 22.020], ["M9", 960.128, 25.020], ["M9", 960.128, 28.020], ["M9", 960.128, 31.020],
    ["M9", 965.528, 19.020], ["M9", 965.528, 22.020], ["M9", 965.528, 25.020], ["M9", 965.528, 28.020], ["M9", 965.528, 31.020],
    ["M9", 31.328, 69.060], ["M9", 31.328, 72.060], ["M9", 31.328, 75.060], ["M9", 31.328, 78.060], ["M9", 31.328, 81.060],
    ["M9", 36.728, 69.060], ["M9", 36.728, 72.060], ["M9", 36.728, 75.060], ["M9", 36.728, 78.060], ["M9", 36.728, 81.060],
    ["M9", 42.128, 69.060], ["M9", 42.128, 72.060], ["M9", 42.128, 75.060], ["M9", 42.128, 78.060], ["M9", 42.128, 81.060],
    ["M9", 85.328, 69.060], ["M9", 85.328, 72.060], ["M9", 85.328, 75.060], ["M9", 85.328, 78.060], ["M9", 85.328, 81.060],
    ["M9", 90.728, 69.060], ["M9", 90.728, 72.060], ["M9", 90.728, 75.060], ["M9", 90.728, 78.060], ["M9", 90.728, 81.060],
    ["M9", 133.928, 69.060], ["M9", 133.928, 72.060], ["M9", 133.928, 75.060], ["M9", 133.928, 78.060], ["M9", 133.928, 81.060],
    ["M9", 139.328, 69.060], ["M9", 139.328, 72.060], ["M9", 139.328, 75.060], ["M9", 139.328, 78.060], ["M9", 139.328, 81.060],
    ["M9", 182.528, 69.060], ["M9", 182.528, 72.060], ["M9", 182.528, 75.060], ["M9", 182.528, 78.060], ["M9", 182.528, 81.060],
    ["M9", 187.928, 69.060], ["M9", 187.928, 72.060], ["M9", 187.928, 75.060], ["M9", 187.928, 78.060], ["M9", 187.928, 81.060],
    ["M9", 193.328, 69.060], ["M9", 193.328, 72.060], ["M9", 193.328, 75.060], ["M9", 193.328, 78.060], ["M9", 193.328, 81.060],
    ["M9", 231.128, 69.060], ["M9", 231.128, 72.060], ["M9", 231.128, 75.060], ["M9", 231.128, 78.060], ["M9", 231.128, 81.060],
    ["M9", 236.528, 69.060], ["M9", 236.528, 72.060], ["M9", 236.528, 75.060], ["M9", 236.528, 78.060], ["M9", 236.528, 81.060],
    ["M9", 241.928, 69.060], ["M9", 241.928, 72.060], ["M9", 241.928, 75.060], ["M9", 241.928, 78.060], ["M9", 241.928, 81.060],
    ["M9", 285.128, 69.060], ["M9", 285.128, 72.060], ["M9", 285.128, 75.060], ["M9", 285.128, 78.060], ["M9", 285.128, 81.060],
    ["M9", 290.528, 69.060], ["M9", 290.528, 72.060], ["M9", 290.528, 75.060], ["M9", 290.528, 78.060], ["M9", 290.528, 81.060],
    ["M9", 333.728, 69.060], ["M9", 333.728, 72.060], ["M9", 333.728, 75.060], ["M9", 333.728, 78.060], ["M9", 333.728, 81.060],
    ["M9", 339.128, 69.060], ["M9", 339.128, 72.060], ["M9", 339.128, 75.060], ["M9", 339.128, 78.060], ["M9", 339.128, 81.060],
    ["M9", 344.528, 69.060], ["M9", 344.528, 72.060], ["M9", 344.528, 75.060], ["M9", 344.528, 78.060], ["M9", 344.528, 81.060],
    ["M9", 382.328, 69.060], ["M9", 382.328, 72.060], ["M9", 382.328, 75.060], ["M9", 382.328, 78.060], ["M9", 382.328, 81.060],
    ["M9", 387.728, 69.060], ["M9", 387.728, 72.060], ["M9", 387.728, 75.060], ["M9", 387.728, 78.060], ["M9", 387.728, 81.060],
    ["M9", 393.128, 69.060], ["M9", 393.128, 72.060], ["M9", 393.128, 75.060], ["M9", 393.128, 78.060], ["M9", 393.128, 81.060],
    ["M9", 430.928, 69.060], ["M9", 430.928, 72.060], ["M9", 430.928, 75.060], ["M9", 430.928, 78.060], ["M9", 430.928, 81.060],
    ["M9", 436.328, 69.060], ["M9", 436.328, 72.060], ["M9", 436.328, 75.060], ["M9", 436.328, 78.060], ["M9", 436.328, 81.060],
    ["M9", 441.728, 69.060], ["M9", 441.728, 72.060], ["M9", 441.728, 75.060], ["M9", 441.728, 78.060], ["M9", 441.728, 81.060],
    ["M9", 484.928, 69.060], ["M9", 484.928, 72.060], ["M9", 484.928, 75.060], ["M9", 484.928, 78.060], ["M9", 484.928, 81.060],
    ["M9", 490.328, 69.060], ["M9", 490.328, 72.060], ["M9", 490.328, 75.060], ["M9", 490.328, 78.060], ["M9", 490.328, 81.060],
    ["M9", 533.528, 69.060], ["M9", 533.528, 72.060], ["M9", 533.528, 75.060], ["M9", 533.528, 78.060], ["M9", 533.528, 81.060],
    ["M9", 538.928, 69.060], ["M9", 538.928, 72.060], ["M9", 538.928, 75.060], ["M9", 538.928, 78.060], ["M9", 538.928, 81.060],
    ["M9", 544.328, 69.060], ["M9", 544.328, 72.060], ["M9", 544.328, 75.060], ["M9", 544.328, 78.060], ["M9", 544.328, 81.060],
    ["M9", 582.128, 69.060], ["M9", 582.128, 72.060], ["M9", 582.128, 75.060], ["M9", 582.128, 78.060], ["M9", 582.128, 81.060],
    ["M9", 587.528, 69.060], ["M9", 587.528, 72.060], ["M9", 587.528, 75.060], ["M9", 587.528, 78.060], ["M9", 587.528, 81.060],
    ["M9", 592.928, 69.060], ["M9", 592.928, 72.060], ["M9", 592.928, 75.060], ["M9", 592.928, 78.060], ["M9", 592.928, 81.060],
    ["M9", 630.728, 69.060], ["M9", 630.728, 72.060], ["M9", 630.728, 75.060], ["M9", 630.728, 78.060], ["M9", 630.728, 81.060],
    ["M9", 636.128, 69.060], ["M9", 636.128, 72.060], ["M9", 636.128, 75.060], ["M9", 636.128, 78.060], ["M9", 636.128, 81.060],
    ["M9", 641.528, 69.060], ["M9", 641.528, 72.060], ["M9", 641.528, 75.060], ["M9", 641.528, 78.060], ["M9", 641.528, 81.060],
    ["M9", 684.728, 69.060], ["M9", 684.728, 72.060], ["M9", 684.728, 75.060], ["M9", 684.728, 78.060], ["M9", 684.728, 81.060],
    ["M9", 690.128, 69.060], ["M9", 690.128, 72.060], ["M9", 690.128, 75.060], ["M9", 690.128, 78.060], ["M9", 690.128, 81.060],
    ["M9", 733.328, 69.060], ["M9", 733.328, 72.060], ["M9", 733.328, 75.060], ["M9", 733.328, 78.060], ["M9", 733.328, 81.060],
    ["M9", 738.728, 69.060], ["M9", 738.728, 72.060], ["M9", 738.728, 75.060], ["M9", 738.728, 78.060], ["M9", 738.728, 81.060],
    ["M9", 744.128, 69.060], ["M9", 744.128, 72.060], ["M9", 744.128, 75.060], ["M9", 744.128, 78.060], ["M9", 744.128, 81.060],
    ["M9", 781.928, 69.060], ["M9", 781.928, 72.060], ["M9", 781.928, 75.060], ["M9", 781.928, 78.060], ["M9", 781.928, 81.060],
    ["M9", 787.328, 69.060], ["M9", 787.328, 72.060], ["M9", 787.328, 75.060], ["M9", 787.328, 78.060], ["M9", 787.328, 81.060],
    ["M9", 792.728, 69.060], ["M9", 792.728, 72.060], ["M9", 792.728, 75.060], ["M9", 792.728, 78.060], ["M9", 792.728, 81.060],
    ["M9", 830.528, 69.060], ["M9", 830.528, 72.060], ["M9", 830.528, 75.060], ["M9", 830.528, 78.060], ["M9", 830.528, 81.060],
    ["M9", 835.928, 69.060], ["M9", 835.928, 72.060], ["M9", 835.928, 75.060], ["M9", 835.928, 78.060], ["M9", 835.928, 81.060],
    ["M9", 841.328, 69.060], ["M9", 841.328, 72.060], ["M9", 841.328, 75.060], ["M9", 841.328, 78.060], ["M9", 841.328, 81.060],
    ["M9", 884.528, 69.060], ["M9", 884.528, 72.060], ["M9", 884.528, 75.060], ["M9", 884.528, 78.060], ["M9", 884.528, 81.060],
    ["M9", 889.928, 69.060], ["M9", 889.928, 72.060], ["M9", 889.928, 75.060], ["M9", 889.928, 78.060], ["M9", 889.928, 81.060],
    ["M9", 933.128, 69.060], ["M9", 933.128, 72.060], ["M9", 933.128, 75.060], ["M9", 933.128, 78.060], ["M9", 933.128, 81.060],
    ["M9", 938.528, 69.060], ["M9", 938.528, 72.060], ["M9", 938.528, 75.060], ["M9", 938.528, 78.060], ["M9", 938.528, 81.060],
    ["M9", 943.928, 69.060], ["M9", 943.928, 72.060], ["M9", 943.928, 75.060], ["M9", 943.928, 78.060], ["M9", 943.928, 81.060],
    ["M9", 981.728, 69.060], ["M9", 981.728, 72.060], ["M9", 981.728, 75.060], ["M9", 981.728, 78.060], ["M9", 981.728, 81.060],
    ["M9", 987.128, 69.060], ["M9", 987.128, 72.060], ["M9", 987.128, 75.060], ["M9", 987.128, 78.060], ["M9", 987.128, 81.060],
    ["M9", 992.528, 69.060], ["M9", 992.528, 72.060], ["M9", 992.528, 75.060], ["M9", 992.528, 78.060], ["M9", 992.528, 81.060],
    ["M9", 15.128, 119.100], ["M9", 15.128, 122.100], ["M9", 15.128, 125.100], ["M9", 15.128, 128.100], ["M9", 15.128, 131.100],
    ["M9", 58.328, 119.100], ["M9", 58.328, 122.100], ["M9", 58.328, 125.100], ["M9", 58.328, 128.100], ["M9", 58.328, 131.100],
    ["M9", 63.728, 119.100], ["M9", 63.728, 122.100], ["M9", 63.728, 125.100], ["M9", 63.728, 128.100], ["M9", 63.728, 131.100],
    ["M9", 69.128, 119.100], ["M9", 69.128, 122.100], ["M9", 69.128, 125.100], ["M9", 69.128, 128.100], ["M9", 69.128, 131.100],
    ["M9", 106.928, 119.100], ["M9", 106.928, 122.100], ["M9", 106.928, 125.100], ["M9", 106.928, 128.100], ["M9", 106.928, 131.100],
    ["M9", 112.328, 119.100], ["M9", 112.328, 122.100], ["M9", 112.328, 125.100], ["M9", 112.328, 128.100], ["M9", 112.328, 131.100],
    ["M9", 117.728, 119.100], ["M9", 117.728, 122.100], ["M9", 117.728, 125.100], ["M9", 117.728, 128.100], ["M9", 117.728, 131.100],
    ["M9", 155.528, 119.100], ["M9", 155.528, 122.100], ["M9", 155.528, 125.100], ["M9", 155.528, 128.100], ["M9", 155.528, 131.100],
    ["M9", 160.928, 119.100], ["M9", 160.928, 122.100], ["M9", 160.928, 125.100], ["M9", 160.928, 128.100], ["M9", 160.928, 131.100],
    ["M9", 166.328, 119.100], ["M9", 166.328, 122.100], ["M9", 166.328, 125.100], ["M9", 166.328, 128.100], ["M9", 166.328, 131.100],
    ["M9", 209.528, 119.100], ["M9", 209.528, 122.100], ["M9", 209.528, 125.100], ["M9", 209.528, 128.100], ["M9", 209.528, 131.100],
    ["M9", 214.928, 119.100], ["M9", 214.928, 122.100], ["M9", 214.928, 125.100], ["M9", 214.928, 128.100], ["M9", 214.928, 131.100],
    ["M9", 258.128, 119.100], ["M9", 258.128, 122.100], ["M9", 258.128, 125.100], ["M9", 258.128, 128.100], ["M9", 258.128, 131.100],
    ["M9", 263.528, 119.100], ["M9", 263.528, 122.100], ["M9", 263.528, 125.100], ["M9", 263.528, 128.100], ["M9", 263.528, 131.100],
    ["M9", 268.928, 119.100], ["M9", 268.928, 122.100], ["M9", 268.928, 125.100], ["M9", 268.928, 128.100], ["M9", 268.928, 131.100],
    ["M9", 306.728, 119.100], ["M9", 306.728, 122.100], ["M9", 306.728, 125.100], ["M9", 306.728, 128.100], ["M9", 306.728, 131.100],
    ["M9", 312.128, 119.100], ["M9", 312.128, 122.100], ["M9", 312.128, 125.100], ["M9", 312.128, 128.100], ["M9", 312.128, 131.100],
    ["M9", 317.528, 119.100], ["M9", 317.528, 122.100], ["M9", 317.528, 125.100], ["M9", 317.528, 128.100], ["M9", 317.528, 131.100],
    ["M9", 355.328, 119.100], ["M9", 355.328, 122.100], ["M9", 355.328, 125.100], ["M9", 355.328, 128.100], ["M9", 355.328, 131.100],
    ["M9", 360.728, 119.100], ["M9", 360.728, 122.100], ["M9", 360.728, 125.100], ["M9", 360.728, 128.100], ["M9", 360.728, 131.100],
    ["M9", 366.128, 119.100], ["M9", 366.128, 122.100], ["M9", 366.128, 125.100], ["M9", 366.128, 128.100], ["M9", 366.128, 131.100],
    ["M9", 409.328, 119.100], ["M9", 409.328, 122.100], ["M9", 409.328, 125.100], ["M9", 409.328, 128.100], ["M9", 409.328, 131.100],
    ["M9", 414.728, 119.100], ["M9", 414.728, 122.100], ["M9", 414.728, 125.100], ["M9", 414.728, 128.100], ["M9", 414.728, 131.100],
    ["M9", 457.928, 119.100], ["M9", 457.928, 122.100], ["M9", 457.928, 125.100], ["M9", 457.928, 128.100], ["M9", 457.928, 131.100],
    ["M9", 463.328, 119.100], ["M9", 463.328, 122.100], ["M9", 463.328, 125.100], ["M9", 463.328, 128.100], ["M9", 463.328, 131.100],
    ["M9", 468.728, 119.100], ["M9", 468.728, 122.100], ["M9", 468.728, 125.100], ["M9", 468.728, 128.100], ["M9", 468.728, 131.100],
    ["M9", 506.528, 119.100], ["M9", 506.528, 122.100], ["M9", 506.528, 125.100], ["M9", 506.528, 128.100], ["M9", 506.528, 131.100],
    ["M9", 511.928, 119.100], ["M9", 511.928, 122.100], ["M9", 511.928, 125.100], ["M9", 511.928, 128.100], ["M9", 511.928, 131.100],
    ["M9", 517.328, 119.100], ["M9", 517.328, 122.100], ["M9", 517.328, 125.100], ["M9", 517.328, 128.100], ["M9", 517.328, 131.100],
    ["M9", 560.528, 119.100], ["M9", 560.528, 122.100], ["M9", 560.528, 125.100], ["M9", 560.528, 128.100], ["M9", 560.528, 131.100],
    ["M9", 565.928, 119.100], ["M9", 565.928, 122.100], ["M9", 565.928, 125.100], ["M9", 565.928, 128.100], ["M9", 565.928, 131.100],
    ["M9", 609.128, 119.100], ["M9", 609.128, 122.100], ["M9", 609.128, 125.100], ["M9", 609.128, 128.100], ["M9", 609.128, 131.100],
    ["M9", 614.528, 119.100], ["M9", 614.528, 122.100], ["M9", 614.528, 125.100], ["M9", 614.528, 128.100], ["M9", 614.528, 131.100],
    ["M9", 657.728, 119.100], ["M9", 657.728, 122.100], ["M9", 657.728, 125.100], ["M9", 657.728, 128.100], ["M9", 657.728, 131.100],
    ["M9", 663.128, 119.100], ["M9", 663.128, 122.100], ["M9", 663.128, 125.100], ["M9", 663.128, 128.100], ["M9", 663.128, 131.100],
    ["M9", 668.528, 119.100], ["M9", 668.528, 122.100], ["M9", 668.528, 125.100], ["M9", 668.528, 128.100], ["M9", 668.528, 131.100],
    ["M9", 706.328, 119.100], ["M9", 706.328, 122.100], ["M9", 706.328, 125.100], ["M9", 706.328, 128.100], ["M9", 706.328, 131.100],
    ["M9", 711.728, 119.100], ["M9", 711.728, 122.100], ["M9", 711.728, 125.100], ["M9", 711.728, 128.100], ["M9", 711.728, 131.100],
    ["M9", 717.128, 119.100], ["M9", 717.128, 122.100], ["M9", 717.128, 125.100], ["M9", 717.128, 128.100], ["M9", 717.128, 131.100],
    ["M9", 760.328, 119.100], ["M9", 760.328, 122.100], ["M9", 760.328, 125.100], ["M9", 760.328, 128.100], ["M9", 760.328, 131.100],
    ["M9", 765.728, 119.100], ["M9", 765.728, 122.100], ["M9", 765.728, 125.100], ["M9", 765.728, 128.100], ["M9", 765.728, 131.100],
    ["M9", 808.928, 119.100], ["M9", 808.928, 122.100], ["M9", 808.928, 125.100], ["M9", 808.928, 128.100], ["M9", 808.928, 131.100],
    ["M9", 814.328, 119.100], ["M9", 814.328, 122.100], ["M9", 814.328, 125.100], ["M9", 814.328, 128.100], ["M9", 814.328, 131.100],
    ["M9", 857.528, 119.100], ["M9", 857.528, 122.100], ["M9", 857.528, 125.100], ["M9", 857.528, 128.100], ["M9", 857.528, 131.100],
    ["M9", 862.928, 119.100], ["M9", 862.928, 122.100], ["M9", 862.928, 125.100], ["M9", 862.928, 128.100], ["M9", 862.928, 131.100],
    ["M9", 868.328, 119.100], ["M9", 868.328, 122.100], ["M9", 868.328, 125.100], ["M9", 868.328, 128.100], ["M9", 868.328, 131.100],
    ["M9", 906.128, 119.100], ["M9", 906.128, 122.100], ["M9", 906.128, 125.100], ["M9", 906.128, 128.100], ["M9", 906.128, 131.100],
    ["M9", 911.528, 119.100], ["M9", 911.528, 122.100], ["M9", 911.528, 125.100], ["M9", 911.528, 128.100], ["M9", 911.528, 131.100],
    ["M9", 916.928, 119.100], ["M9", 916.928, 122.100], ["M9", 916.928, 125.100], ["M9", 916.928, 128.100], ["M9", 916.928, 131.100],
    ["M9", 960.128, 119.100], ["M9", 960.128, 122.100], ["M9", 960.128, 125.100], ["M9", 960.128, 128.100], ["M9", 960.128, 131.100],
    ["M9", 965.528, 119.100], ["M9", 965.528, 122.100], ["M9", 965.528, 125.100], ["M9", 965.528, 128.100], ["M9", 965.528, 131.100],
]
sources.VSS = [
    ["M9", 34.128, 19.020], ["M9", 34.128, 22.020], ["M9", 34.128, 25.020], ["M9", 34.128, 28.020], ["M9", 34.128, 31.020],
    ["M9", 39.528, 19.020], ["M9", 39.528, 22.020], ["M9", 39.528, 25.020], ["M9", 39.528, 28.020], ["M9", 39.528, 31.020],
    ["M9", 82.728, 19.020], ["M9", 82.728, 22.020], ["M9", 82.728, 25.020], ["M9", 82.728, 28.020], ["M9", 82.728, 31.020],
    ["M9", 88.128, 19.020], ["M9", 88.128, 22.020], ["M9", 88.128, 25.020], ["M9", 88.128, 28.020], ["M9", 88.128, 31.020],
    ["M9", 93.528, 19.020], ["M9", 93.528, 22.020], ["M9", 93.528, 25.020], ["M9", 93.528, 28.020], ["M9", 93.528, 31.020],
    ["M9", 131.328, 19.020], ["M9", 131.328, 22.020], ["M9", 131.328, 25.020], ["M9", 131.328, 28.020], ["M9", 131.328, 31.020],
    ["M9", 136.728, 19.020], ["M9", 136.728, 22.020], ["M9", 136.728, 25.020], ["M9", 136.728, 28.020], ["M9", 136.728, 31.020],
    ["M9", 142.128, 19.020], ["M9", 142.128, 22.020], ["M9", 142.128, 25.020], ["M9", 142.128, 28.020], ["M9", 142.128, 31.020],
    ["M9", 185.328, 19.020], ["M9", 185.328, 22.020], ["M9", 185.328, 25.020], ["M9", 185.328, 28.020], ["M9", 185.328, 31.020],
    ["M9", 190.728, 19.020], ["M9", 190.728, 22.020], ["M9", 190.728, 25.020], ["M9", 190.728, 28.020], ["M9", 190.728, 31.020],
    ["M9", 233.928, 19.020], ["M9", 233.928, 22.020], ["M9", 233.928, 25.020], ["M9", 233.928, 28.020], ["M9", 233.928, 31.020],
    ["M9", 239.328, 19.020], ["M9", 239.328, 22.020], ["M9", 239.328, 25.020], ["M9", 239.328, 28.020], ["M9", 239.328, 31.020],
    ["M9", 282.528, 19.020], ["M9", 282.528, 22.020], ["M9", 282.528, 25.020], ["M9", 282.528, 28.020], ["M9", 282.528, 31.020],
    ["M9", 287.928, 19.020], ["M9", 287.928, 22.020], ["M9", 287.928, 25.020], ["M9", 287.928, 28.020], ["M9", 287.928, 31.020],
    ["M9", 293.328, 19.020], ["M9", 293.328, 22.020], ["M9", 293.328, 25.020], ["M9", 293.328, 28.020], ["M9", 293.328, 31.020],
    ["M9", 331.128, 19.020], ["M9", 331.128, 22.020], ["M9", 331.128, 25.020], ["M9", 331.128, 28.020], ["M9", 331.128, 31.020],
    ["M9", 336.528, 19.020], ["M9", 336.528, 22.020], ["M9", 336.528, 25.020], ["M9", 336.528, 28.020], ["M9", 336.528, 31.020],
    ["M9", 341.928, 19.020], ["M9", 341.928, 22.020], ["M9", 341.928, 25.020], ["M9", 341.928, 28.020], ["M9", 341.928, 31.020],
    ["M9", 385.128, 19.020], ["M9", 385.128, 22.020], ["M9", 385.128, 25.020], ["M9", 385.128, 28.020], ["M9", 385.128, 31.020],
    ["M9", 390.528, 19.020], ["M9", 390.528, 22.020], ["M9", 390.528, 25.020], ["M9", 390.528, 28.020], ["M9", 390.528, 31.020],
    ["M9", 433.728, 19.020], ["M9", 433.728, 22.020], ["M9", 433.728, 25.020], ["M9", 433.728, 28.020], ["M9", 433.728, 31.020],
    ["M9", 439.128, 19.020], ["M9", 439.128, 22.020], ["M9", 439.128, 25.020], ["M9", 439.128, 28.020], ["M9", 439.128, 31.020],
    ["M9", 444.528, 19.020], ["M9", 444.528, 22.020], ["M9", 444.528, 25.020], ["M9", 444.528, 28.020], ["M9", 444.528, 31.020],
    ["M9", 482.328, 19.020], ["M9", 482.328, 22.020], ["M9", 482.328, 25.020], ["M9", 482.328, 28.020], ["M9", 482.328, 31.020],
    ["M9", 487.728, 19.020], ["M9", 487.728, 22.020], ["M9", 487.728, 25.020], ["M9", 487.728, 28.020], ["M9", 487.728, 31.020],
    ["M9", 493.128, 19.020], ["M9", 493.128, 22.020], ["M9", 493.128, 25.020], ["M9", 493.128, 28.020], ["M9", 493.128, 31.020],
    ["M9", 530.928, 19.020], ["M9", 530.928, 22.020], ["M9", 530.928, 25.020], ["M9", 530.928, 28.020], ["M9", 530.928, 31.020],
    ["M9", 536.328, 19.020], ["M9", 536.328, 22.020], ["M9", 536.328, 25.020], ["M9", 536.328, 28.020], ["M9", 536.328, 31.020],
    ["M9", 541.728, 19.020], ["M9", 541.728, 22.020], ["M9", 541.728, 25.020], ["M9", 541.728, 28.020], ["M9", 541.728, 31.020],
    ["M9", 584.928, 19.020], ["M9", 584.928, 22.020], ["M9", 584.928, 25.020], ["M9", 584.928, 28.020], ["M9", 584.928, 31.020],
    ["M9", 590.328, 19.020], ["M9", 590.328, 22.020], ["M9", 590.328, 25.020], ["M9", 590.328, 28.020], ["M9", 590.328, 31.020],
    ["M9", 633.528, 19.020], ["M9", 633.528, 22.020], ["M9", 633.528, 25.020], ["M9", 633.528, 28.020], ["M9", 633.528, 31.020],
    ["M9", 638.928, 19.020], ["M9", 638.928, 22.020], ["M9", 638.928, 25.020], ["M9", 638.928, 28.020], ["M9", 638.928, 31.020],
    ["M9", 644.328, 19.020], ["M9", 644.328, 22.020], ["M9", 644.328, 25.020], ["M9", 644.328, 28.020], ["M9", 644.328, 31.020],
    ["M9", 682.128, 19.020], ["M9", 682.128, 22.020], ["M9", 682.128, 25.020], ["M9", 682.128, 28.020], ["M9", 682.128, 31.020],
    ["M9", 687.528, 19.020], ["M9", 687.528, 22.020], ["M9", 687.528, 25.020], ["M9", 687.528, 28.020], ["M9", 687.528, 31.020],
    ["M9", 692.928, 19.020], ["M9", 692.928, 22.020], ["M9", 692.928, 25.020], ["M9", 692.928, 28.020], ["M9", 692.928, 31.020],
    ["M9", 730.728, 19.020], ["M9", 730.728, 22.020], ["M9", 730.728, 25.020], ["M9", 730.728, 28.020], ["M9", 730.728, 31.020],
    ["M9", 736.128, 19.020], ["M9", 736.128, 22.020], ["M9", 736.128, 25.020], ["M9", 736.128, 28.020], ["M9", 736.128, 31.020],
    ["M9", 741.528, 19.020], ["M9", 741.528, 22.020], ["M9", 741.528, 25.020], ["M9", 741.528, 28.020], ["M9", 741.528, 31.020],
    ["M9", 784.728, 19.020], ["M9", 784.728, 22.020], ["M9", 784.728, 25.020], ["M9", 784.728, 28.020], ["M9", 784.728, 31.020],
    ["M9", 790.128, 19.020], ["M9", 790.128, 22.020], ["M9", 790.128, 25.020], ["M9", 790.128, 28.020], ["M9", 790.128, 31.020],
    ["M9", 833.328, 19.020], ["M9", 833.328, 22.020], ["M9", 833.328, 25.020], ["M9", 833.328, 28.020], ["M9", 833.328, 31.020],
    ["M9", 838.728, 19.020], ["M9", 838.728, 22.020], ["M9", 838.728, 25.020], ["M9", 838.728, 28.020], ["M9", 838.728, 31.020],
    ["M9", 844.128, 19.020], ["M9", 844.128, 22.020], ["M9", 844.128, 25.020], ["M9", 844.128, 28.020], ["M9", 844.128, 31.020],
    ["M9", 881.928, 19.020], ["M9", 881.928, 22.020], ["M9", 881.928, 25.020], ["M9", 881.928, 28.020], ["M9", 881.928, 31.020],
    ["M9", 887.328, 19.020], ["M9", 887.328, 22.020], ["M9", 887.328, 25.020], ["M9", 887.328, 28.020], ["M9", 887.328, 31.020],
    ["M9", 892.728, 19.020], ["M9", 892.728, 22.020], ["M9", 892.728, 25.020], ["M9", 892.728, 28.020], ["M9", 892.728, 31.020],
    ["M9", 930.528, 19.020], ["M9", 930.528, 22.020], ["M9", 930.528, 25.020], ["M9", 930.528, 28.020], ["M9", 930.528, 31.020],
    ["M9", 935.928, 19.020], ["M9", 935.928, 22.020], ["M9", 935.928, 25.020], ["M9", 935.928, 28.020], ["M9", 935.928, 31.020],
    ["M9", 941.328, 19.020], ["M9", 941.328, 22.020], ["M9", 941.328, 25.020], ["M9", 941.328, 28.020], ["M9", 941.328, 31.020],
    ["M9", 984.528, 19.020], ["M9", 984.528, 22.020], ["M9", 984.528, 25.020], ["M9", 984.528, 28.020], ["M9", 984.528, 31.020],
    ["M9", 989.928, 19.020], ["M9", 989.928, 22.020], ["M9", 989.928, 25.020], ["M9", 989.928, 28.020], ["M9", 989.928, 31.020],
    ["M9", 12.528, 69.060], ["M9", 12.528, 72.060], ["M9", 12.528, 75.060], ["M9", 12.528, 78.060], ["M9", 12.528, 81.060],
    ["M9", 17.928, 69.060], ["M9", 17.928, 72.060], ["M9", 17.928, 75.060], ["M9", 17.928, 78.060], ["M9", 17.928, 81.060],
    ["M9", 55.728, 69.060], ["M9", 55.728, 72.060], ["M9", 55.728, 75.060], ["M9", 55.728, 78.060], ["M9", 55.728, 81.060],
    ["M9", 61.128, 69.060], ["M9", 61.128, 72.060], ["M9", 61.128, 75.060], ["M9", 61.128, 78.060], ["M9", 61.128, 81.060],
    ["M9", 66.528, 69.060], ["M9", 66.528, 72.060], ["M9", 66.528, 75.060], ["M9", 66.528, 78.060], ["M9", 66.528, 81.060],
    ["M9", 109.728, 69.060], ["M9", 109.728, 72.060], ["M9", 109.728, 75.060], ["M9", 109.728, 78.060], ["M9", 109.728, 81.060],
    ["M9", 115.128, 69.060], ["M9", 115.128, 72.060], ["M9", 115.128, 75.060], ["M9", 115.128, 78.060], ["M9", 115.128, 81.060],
    ["M9", 158.328, 69.060], ["M9", 158.328, 72.060], ["M9", 158.328, 75.060], ["M9", 158.328, 78.060], ["M9", 158.328, 81.060],
    ["M9", 163.728, 69.060], ["M9", 163.728, 72.060], ["M9", 163.728, 75.060], ["M9", 163.728, 78.060], ["M9", 163.728, 81.060],
    ["M9", 169.128, 69.060], ["M9", 169.128, 72.060], ["M9", 169.128, 75.060], ["M9", 169.128, 78.060], ["M9", 169.128, 81.060],
    ["M9", 206.928, 69.060], ["M9", 206.928, 72.060], ["M9", 206.928, 75.060], ["M9", 206.928, 78.060], ["M9", 206.928, 81.060],
    ["M9", 212.328, 69.060], ["M9", 212.328, 72.060], ["M9", 212.328, 75.060], ["M9", 212.328, 78.060], ["M9", 212.328, 81.060],
    ["M9", 217.728, 69.060], ["M9", 217.728, 72.060], ["M9", 217.728, 75.060], ["M9", 217.728, 78.060], ["M9", 217.728, 81.060],
    ["M9", 255.528, 69.060], ["M9", 255.528, 72.060], ["M9", 255.528, 75.060], ["M9", 255.528, 78.060], ["M9", 255.528, 81.060],
    ["M9", 260.928, 69.060], ["M9", 260.928, 72.060], ["M9", 260.928, 75.060], ["M9", 260.928, 78.060], ["M9", 260.928, 81.060],
    ["M9", 266.328, 69.060], ["M9", 266.328, 72.060], ["M9", 266.328, 75.060], ["M9", 266.328, 78.060], ["M9", 266.328, 81.060],
    ["M9", 309.528, 69.060], ["M9", 309.528, 72.060], ["M9", 309.528, 75.060], ["M9", 309.528, 78.060], ["M9", 309.528, 81.060],
    ["M9", 314.928, 69.060], ["M9", 314.928, 72.060], ["M9", 314.928, 75.060], ["M9", 314.928, 78.060], ["M9", 314.928, 81.060],
    ["M9", 358.128, 69.060], ["M9", 358.128, 72.060], ["M9", 358.128, 75.060], ["M9", 358.128, 78.060], ["M9", 358.128, 81.060],
    ["M9", 363.528, 69.060], ["M9", 363.528, 72.060], ["M9", 363.528, 75.060], ["M9", 363.528, 78.060], ["M9", 363.528, 81.060],
    ["M9", 368.928, 69.060], ["M9", 368.928, 72.060], ["M9", 368.928, 75.060], ["M9", 368.928, 78.060], ["M9", 368.928, 81.060],
    ["M9", 406.728, 69.060], ["M9", 406.728, 72.060], ["M9", 406.728, 75.060], ["M9", 406.728, 78.060], ["M9", 406.728, 81.060],
    ["M9", 412.128, 69.060], ["M9", 412.128, 72.060], ["M9", 412.128, 75.060], ["M9", 412.128, 78.060], ["M9", 412.128, 81.060],
    ["M9", 417.528, 69.060], ["M9", 417.528, 72.060], ["M9", 417.528, 75.060], ["M9", 417.528, 78.060], ["M9", 417.528, 81.060],
    ["M9", 455.328, 69.060], ["M9", 455.328, 72.060], ["M9", 455.328, 75.060], ["M9", 455.328, 78.060], ["M9", 455.328, 81.060],
    ["M9", 460.728, 69.060], ["M9", 460.728, 72.060], ["M9", 460.728, 75.060], ["M9", 460.728, 78.060], ["M9", 460.728, 81.060],
    ["M9", 466.128, 69.060], ["M9", 466.128, 72.060], ["M9", 466.128, 75.060], ["M9", 466.128, 78.060], ["M9", 466.128, 81.060],
    ["M9", 509.328, 69.060], ["M9", 509.328, 72.060], ["M9", 509.328, 75.060], ["M9", 509.328, 78.060], ["M9", 509.328, 81.060],
    ["M9", 514.728, 69.060], ["M9", 514.728, 72.060], ["M9", 514.728, 75.060], ["M9", 514.728, 78.060], ["M9", 514.728, 81.060],
    ["M9", 557.928, 69.060], ["M9", 557.928, 72.060], ["M9", 557.928, 75.060], ["M9", 557.928, 78.060], ["M9", 557.928, 81.060],
    ["M9", 563.328, 69.060], ["M9", 563.328, 72.060], ["M9", 563.328, 75.060], ["M9", 563.328, 78.060], ["M9", 563.328, 81.060],
    ["M9", 568.728, 69.060], ["M9", 568.728, 72.060], ["M9", 568.728, 75.060], ["M9", 568.728, 78.060], ["M9", 568.728, 81.060],
    ["M9", 606.528, 69.060], ["M9", 606.528, 72.060], ["M9", 606.528, 75.060], ["M9", 606.528, 78.060], ["M9", 606.528, 81.060],
    ["M9", 611.928, 69.060], ["M9", 611.928, 72.060], ["M9", 611.928, 75.060], ["M9", 611.928, 78.060], ["M9", 611.928, 81.060],
    ["M9", 617.328, 69.060], ["M9", 617.328, 72.060], ["M9", 617.328, 75.060], ["M9", 617.328, 78.060], ["M9", 617.328, 81.060],
    ["M9", 660.528, 69.060], ["M9", 660.528, 72.060], ["M9", 660.528, 75.060], ["M9", 660.528, 78.060], ["M9", 660.528, 81.060],
    ["M9", 665.928, 69.060], ["M9", 665.928, 72.060], ["M9", 665.928, 75.060], ["M9", 665.928, 78.060], ["M9", 665.928, 81.060],
    ["M9", 709.128, 69.060], ["M9", 709.128, 72.060], ["M9", 709.128, 75.060], ["M9", 709.128, 78.060], ["M9", 709.128, 81.060],
    ["M9", 714.528, 69.060], ["M9", 714.528, 72.060], ["M9", 714.528, 75.060], ["M9", 714.528, 78.060], ["M9", 714.528, 81.060],
    ["M9", 757.728, 69.060], ["M9", 757.728, 72.060], ["M9", 757.728, 75.060], ["M9", 757.728, 78.060], ["M9", 757.728, 81.060],
    ["M9", 763.128, 69.060], ["M9", 763.128, 72.060], ["M9", 763.128, 75.060], ["M9", 763.128, 78.060], ["M9", 763.128, 81.060],
    ["M9", 768.528, 69.060], ["M9", 768.528, 72.060], ["M9", 768.528, 75.060], ["M9", 768.528, 78.060], ["M9", 768.528, 81.060],
    ["M9", 806.328, 69.060], ["M9", 806.328, 72.060], ["M9", 806.328, 75.060], ["M9", 806.328, 78.060], ["M9", 806.328, 81.060],
    ["M9", 811.728, 69.060], ["M9", 811.728, 72.060], ["M9", 811.728, 75.060], ["M9", 811.728, 78.060], ["M9", 811.728, 81.060],
    ["M9", 817.128, 69.060], ["M9", 817.128, 72.060], ["M9", 817.128, 75.060], ["M9", 817.128, 78.060], ["M9", 817.128, 81.060],
    ["M9", 860.328, 69.060], ["M9", 860.328, 72.060], ["M9", 860.328, 75.060], ["M9", 860.328, 78.060], ["M9", 860.328, 81.060],
    ["M9", 865.728, 69.060], ["M9", 865.728, 72.060], ["M9", 865.728, 75.060], ["M9", 865.728, 78.060], ["M9", 865.728, 81.060],
    ["M9", 908.928, 69.060], ["M9", 908.928, 72.060], ["M9", 908.928, 75.060], ["M9", 908.928, 78.060], ["M9", 908.928, 81.060],
    ["M9", 914.328, 69.060], ["M9", 914.328, 72.060], ["M9", 914.328, 75.060], ["M9", 914.328, 78.060], ["M9", 914.328, 81.060],
    ["M9", 957.528, 69.060], ["M9", 957.528, 72.060], ["M9", 957.528, 75.060], ["M9", 957.528, 78.060], ["M9", 957.528, 81.060],
    ["M9", 962.928, 69.060], ["M9", 962.928, 72.060], ["M9", 962.928, 75.060], ["M9", 962.928, 78.060], ["M9", 962.928, 81.060],
    ["M9", 968.328, 69.060], ["M9", 968.328, 72.060], ["M9", 968.328, 75.060], ["M9", 968.328, 78.060], ["M9", 968.328, 81.060],
    ["M9", 34.128, 119.100], ["M9", 34.128, 122.100], ["M9", 34.128, 125.100], ["M9", 34.128, 128.100], ["M9", 34.128, 131.100],
    ["M9", 39.528, 119.100], ["M9", 39.528, 122.100], ["M9", 39.528, 125.100], ["M9", 39.528, 128.100], ["M9", 39.528, 131.100],
    ["M9", 82.728, 119.100], ["M9", 82.728, 122.100], ["M9", 82.728, 125.100], ["M9", 82.728, 128.100], ["M9", 82.728, 131.100],
    ["M9", 88.128, 119.100], ["M9", 88.128, 122.100], ["M9", 88.128, 125.100], ["M9", 88.128, 128.100], ["M9", 88.128, 131.100],
    ["M9", 93.528, 119.100], ["M9", 93.528, 122.100], ["M9", 93.528, 125.100], ["M9", 93.528, 128.100], ["M9", 93.528, 131.100],
    ["M9", 131.328, 119.100], ["M9", 131.328, 122.100], ["M9", 131.328, 125.100], ["M9", 131.328, 128.100], ["M9", 131.328, 131.100],
    ["M9", 136.728, 119.100], ["M9", 136.728, 122.100], ["M9", 136.728, 125.100], ["M9", 136.728, 128.100], ["M9", 136.728, 131.100],
    ["M9", 142.128, 119.100], ["M9", 142.128, 122.100], ["M9", 142.128, 125.100], ["M9", 142.128, 128.100], ["M9", 142.128, 131.100],
    ["M9", 185.328, 119.100], ["M9", 185.328, 122.100], ["M9", 185.328, 125.100], ["M9", 185.328, 128.100], ["M9", 185.328, 131.100],
    ["M9", 190.728, 119.100], ["M9", 190.728, 122.100], ["M9", 190.728, 125.100], ["M9", 190.728, 128.100], ["M9", 190.728, 131.100],
    ["M9", 233.928, 119.100], ["M9", 233.928, 122.100], ["M9", 233.928, 125.100], ["M9", 233.928, 128.100], ["M9", 233.928, 131.100],
    ["M9", 239.328, 119.100], ["M9", 239.328, 122.100], ["M9", 239.328, 125.100], ["M9", 239.328, 128.100], ["M9", 239.328, 131.100],
    ["M9", 282.528, 119.100], ["M9", 282.528, 122.100], ["M9", 282.528, 125.100], ["M9", 282.528, 128.100], ["M9", 282.528, 131.100],
    ["M9", 287.928, 119.100], ["M9", 287.928, 122.100], ["M9", 287.928, 125.100], ["M9", 287.928, 128.100], ["M9", 287.928, 131.100],
    ["M9", 293.328, 119.100], ["M9", 293.328, 122.100], ["M9", 293.328, 125.100], ["M9", 293.328, 128.100], ["M9", 293.328, 131.100],
    ["M9", 331.128, 119.100], ["M9", 331.128, 122.100], ["M9", 331.128, 125.100], ["M9", 331.128, 128.100], ["M9", 331.128, 131.100],
    ["M9", 336.528, 119.100], ["M9", 336.528, 122.100], ["M9", 336.528, 125.100], ["M9", 336.528, 128.100], ["M9", 336.528, 131.100],
    ["M9", 341.928, 119.100], ["M9", 341.928, 122.100], ["M9", 341.928, 125.100], ["M9", 341.928, 128.100], ["M9", 341.928, 131.100],
    ["M9", 385.128, 119.100], ["M9", 385.128, 122.100], ["M9", 385.128, 125.100], ["M9", 385.128, 128.100], ["M9", 385.128, 131.100],
    ["M9", 390.528, 119.100], ["M9", 390.528, 122.100], ["M9", 390.528, 125.100], ["M9", 390.528, 128.100], ["M9", 390.528, 131.100],
    ["M9", 433.728, 119.100], ["M9", 433.728, 122.100], ["M9", 433.728, 125.100], ["M9", 433.728, 128.100], ["M9", 433.728, 131.100],
    ["M9", 439.128, 119.100], ["M9", 439.128, 122.100], ["M9", 439.128, 125.100], ["M9", 439.128, 128.100], ["M9", 439.128, 131.100],
    ["M9", 444.528, 119.100], ["M9", 444.528, 122.100], ["M9", 444.528, 125.100], ["M9", 444.528, 128.100], ["M9", 444.528, 131.100],
    ["M9", 482.328, 119.100], ["M9", 482.328, 122.100], ["M9", 482.328, 125.100], ["M9", 482.328, 128.100], ["M9", 482.328, 131.100],
    ["M9", 487.728, 119.100], ["M9", 487.728, 122.100], ["M9", 487.728, 125.100], ["M9", 487.728, 128.100], ["M9", 487.728, 131.100],
    ["M9", 493.128, 119.100], ["M9", 493.128, 122.100], ["M9", 493.128, 125.100], ["M9", 493.128, 128.100], ["M9", 493.128, 131.100],
    ["M9", 530.928, 119.100], ["M9", 530.928, 122.100], ["M9", 530.928, 125.100], ["M9", 530.928, 128.100], ["M9", 530.928, 131.100],
    ["M9", 536.328, 119.100], ["M9", 536.328, 122.100], ["M9", 536.328, 125.100], ["M9", 536.328, 128.100], ["M9", 536.328, 131.100],
    ["M9", 541.728, 119.100], ["M9", 541.728, 122.100], ["M9", 541.728, 125.100], ["M9", 541.728, 128.100], ["M9", 541.728, 131.100],
    ["M9", 584.928, 119.100], ["M9", 584.928, 122.100], ["M9", 584.928, 125.100], ["M9", 584.928, 128.100], ["M9", 584.928, 131.100],
    ["M9", 590.328, 119.100], ["M9", 590.328, 122.100], ["M9", 590.328, 125.100], ["M9", 590.328, 128.100], ["M9", 590.328, 131.100],
    ["M9", 633.528, 119.100], ["M9", 633.528, 122.100], ["M9", 633.528, 125.100], ["M9", 633.528, 128.100], ["M9", 633.528, 131.100],
    ["M9", 638.928, 119.100], ["M9", 638.928, 122.100], ["M9", 638.928, 125.100], ["M9", 638.928, 128.100], ["M9", 638.928, 131.100],
    ["M9", 644.328, 119.100], ["M9", 644.328, 122.100], ["M9", 644.328, 125.100], ["M9", 644.328, 128.100], ["M9", 644.328, 131.100],
    ["M9", 682.128, 119.100], ["M9", 682.128, 122.100], ["M9", 682.128, 125.100], ["M9", 682.128, 128.100], ["M9", 682.128, 131.100],
    ["M9", 687.528, 119.100], ["M9", 687.528, 122.100], ["M9", 687.528, 125.100], ["M9", 687.528, 128.100], ["M9", 687.528, 131.100],
    ["M9", 692.928, 119.100], ["M9", 692.928, 122.100], ["M9", 692.928, 125.100], ["M9", 692.928, 128.100], ["M9", 692.928, 131.100],
    ["M9", 730.728, 119.100], ["M9", 730.728, 122.100], ["M9", 730.728, 125.100], ["M9", 730.728, 128.100], ["M9", 730.728, 131.100],
    ["M9", 736.128, 119.100], ["M9", 736.128, 122.100], ["M9", 736.128, 125.100], ["M9", 736.128, 128.100], ["M9", 736.128, 131.100],
    ["M9", 741.528, 119.100], ["M9", 741.528, 122.100], ["M9", 741.528, 125.100], ["M9", 741.528, 128.100], ["M9", 741.528, 131.100],
    ["M9", 784.728, 119.100], ["M9", 784.728, 122.100], ["M9", 784.728, 125.100], ["M9", 784.728, 128.100], ["M9", 784.728, 131.100],
    ["M9", 790.128, 119.100], ["M9", 790.128, 122.100], ["M9", 790.128, 125.100], ["M9", 790.128, 128.100], ["M9", 790.128, 131.100],
    ["M9", 833.328, 119.100], ["M9", 833.328, 122.100], ["M9", 833.328, 125.100], ["M9", 833.328, 128.100], ["M9", 833.328, 131.100],
    ["M9", 838.728, 119.100], ["M9", 838.728, 122.100], ["M9", 838.728, 125.100], ["M9", 838.728, 128.100], ["M9", 838.728, 131.100],
    ["M9", 844.128, 119.100], ["M9", 844.128, 122.100], ["M9", 844.128, 125.100], ["M9", 844.128, 128.100], ["M9", 844.128, 131.100],
    ["M9", 881.928, 119.100], ["M9", 881.928, 122.100], ["M9", 881.928, 125.100], ["M9", 881.928, 128.100], ["M9", 881.928, 131.100],
    ["M9", 887.328, 119.100], ["M9", 887.328, 122.100], ["M9", 887.328, 125.100], ["M9", 887.328, 128.100], ["M9", 887.328, 131.100],
    ["M9", 892.728, 119.100], ["M9", 892.728, 122.100], ["M9", 892.728, 125.100], ["M9", 892.728, 128.100], ["M9", 892.728, 131.100],
    ["M9", 930.528, 119.100], ["M9", 930.528, 122.100], ["M9", 930.528, 125.100], ["M9", 930.528, 128.100], ["M9", 930.528, 131.100],
    ["M9", 935.928, 119.100], ["M9", 935.928, 122.100], ["M9", 935.928, 125.100], ["M9", 935.928, 128.100], ["M9", 935.928, 131.100],
    ["M9", 941.328, 119.100], ["M9", 941.328, 122.100], ["M9", 941.328, 125.100], ["M9", 941.328, 128.100], ["M9", 941.328, 131.100],
    ["M9", 984.528, 119.100], ["M9", 984.528, 122.100], ["M9", 984.528, 125.100], ["M9", 984.528, 128.100], ["M9", 984.528, 131.100],
    ["M9", 989.928, 119.100], ["M9", 989.928, 122.100], ["M9", 989.928, 125.100], ["M9", 989.928, 128.100], ["M9", 989.928, 131.100],
]
