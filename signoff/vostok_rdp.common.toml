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
modes      = ["func"]
output_pct = [0, 50]
load_ff    = 10

# The CSR chains take the register master's budget, the rest of the core
# chains half the core cycle
[[timing.port]]
name     = ["scan_in[77]", "scan_in[78]", "scan_in[79]"]
modes    = ["func"]
input_ns = [0.0, 0.900]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out[77]", "scan_out[78]", "scan_out[79]"]
modes     = ["func"]
output_ns = [0.0, 0.900]
load_ff   = 10

[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_pct = [0, 50]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out"
modes      = ["func"]
output_pct = [0, 50]
load_ff    = 10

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

# The top is fed from a bump array: 16 um pads on a 25 um step in rows 50 um
# apart, VDD and VSS by turns, so each rail has a bump every 50 um. Each pad
# feeds the M9 straps of its own net that it covers, at five points along
# the pad on each. The points stand in signoff/vostok_rdp.bumps.toml, which
# scripts/power/bump_sources.py writes from the die's outline.
