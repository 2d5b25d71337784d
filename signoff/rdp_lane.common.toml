# rdp_lane.common: partition macros, modes, budgets and power sources of both grades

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

# PHY word and lane reset, timed against lane_clk at the pin
[[timing.port]]
name     = "phy_*"
modes    = ["func"]
input_ns = [0.040, 0.350]
against  = "pin"
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "lane_rst_n"
modes    = ["func"]
input_ns = [0.040, 0.350]
against  = "pin"
driver   = "BUFx2_ASAP7_75t_R"

# read control from an alignment unit up to 300 um away
[[timing.port]]
name      = "fifo_r*"
modes     = ["func"]
input_pct = [0, 60]
driver   = "BUFx4_ASAP7_75t_R"

# configuration and core reset, registered beside the partition at the top
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_pct = [0, 50]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "core_rst_n"
modes     = ["func"]
input_pct = [0, 50]
driver   = "BUFx4_ASAP7_75t_R"

# C1 register and status outputs to the top's registers above the partition
[[timing.port]]
name       = "rd_*"
modes      = ["func"]
output_pct = [0, 50]
load_ff   = 10

[[timing.port]]
name       = "fifo_level"
modes      = ["func"]
output_pct = [0, 50]
load_ff   = 10

[[timing.port]]
name       = "fifo_*run"
modes      = ["func"]
output_pct = [0, 50]
load_ff   = 10

[[timing.port]]
name       = "sts_*"
modes      = ["func"]
output_pct = [0, 50]
load_ff   = 10

# scan chains held off by scan_en, each with the budget of its domain
[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.040, 0.350]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out"
modes      = ["func"]
output_pct = [0, 50]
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

# The tester drives and samples every port on scan_clk. Inputs count from
# the mean arrival at the registers, outputs from scan_clk at the pin.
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
name     = "scan_*"
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "core_rst_n"
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "cfg_*"
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "fifo_r*"
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rd_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
against   = "pin"
load_ff   = 10

[[timing.port]]
name      = "fifo_level"
modes     = ["shift"]
output_ns = [0.0, 4.0]
against   = "pin"
load_ff   = 10

[[timing.port]]
name      = "fifo_*run"
modes     = ["shift"]
output_ns = [0.0, 4.0]
against   = "pin"
load_ff   = 10

[[timing.port]]
name      = "sts_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
against   = "pin"
load_ff   = 10

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 4.0]
against   = "pin"
load_ff   = 10

# ============================================================================
# Crossings
# ============================================================================

# The resets are synchronous inputs timed on their own clocks, and the FIFO
# words cross inside the SRAM's model, so neither is a crossing here. The
# SRAM reads only entries that the synchronized write pointer shows written.

# Two-flop rdp_sync chains, one an instance

[[crossing]]
scheme = "synchroniser"
from   = ["u_write.write_gray_q"]
to     = ["u_read.u_sync_write_gray.stage1_q"]
reason = "Gray write pointer to the core side, one bit a chain, with its spread bounded by the 800 ps maximum delay"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read.read_gray_q"]
to     = ["u_write.u_sync_read_gray.stage1_q"]
reason = "Gray read pointer to the lane side, one bit a chain, loaded a cycle after the binary pointer so it never jumps"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read.read_active_q"]
to     = ["u_write.u_sync_read_active.stage1_q"]
reason = "read-active level, which gates the lane side's overrun check"

[[crossing]]
scheme = "synchroniser"
from   = ["u_write.overrun_q"]
to     = ["u_read.u_sync_overrun.stage1_q"]
reason = "overrun flag, held for two lane cycles so the core side sees it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.status_q"]
to     = ["u_reset.u_sync_status.stage1_q"]
reason = "lane reset status, a level held until the core side has acknowledged it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.ack_q"]
to     = ["u_reset.u_sync_ack.stage1_q"]
reason = "core acknowledge of the lane reset status, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request_q"]
to     = ["u_config.u_sync_request.stage1_q"]
reason = "configuration request, a toggle held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.ack_q"]
to     = ["u_config.u_sync_ack.stage1_q"]
reason = "configuration acknowledge, the request toggle returned"

# Configuration copy, loaded by the synchronized request toggle

[[crossing]]
scheme = "qualified"
from   = ["u_config.core_shift_q", "u_config.core_group_q", "u_config.core_vld_delay_q", "u_config.core_lane_en_q"]
to     = ["u_config.shift_q", "u_config.group_q", "u_config.vld_delay_q", "u_config.lane_en_q"]
reason = "the core-side copy is held from the request toggle until the acknowledge returns, and the lane copy loads at the edge after u_config.u_sync_request shows the toggle, or once when the reset status clears while the core side starts no load"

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

# The top's M7 straps (pitch 8.64 um, VSS 2.16 um into the top's core and
# VDD 0.736 um east of it) land on the partition's M6 straps (pitch 4.32 um)
# at these points, given for byte 0. The other bytes see the same pitch,
# shifted by the partition spacing of the top's row.
[power]
sources.VDD = [
    ["M6", 2.896, 2.864], ["M6", 11.536, 2.864], ["M6", 20.176, 2.864], ["M6", 28.816, 2.864], ["M6", 37.456, 2.864], ["M6", 46.096, 2.864], ["M6", 54.736, 2.864], ["M6", 63.376, 2.864], ["M6", 72.016, 2.864], ["M6", 80.656, 2.864], ["M6", 89.296, 2.864], ["M6", 97.936, 2.864], ["M6", 106.576, 2.864], ["M6", 115.216, 2.864],
    ["M6", 2.896, 7.184], ["M6", 11.536, 7.184], ["M6", 20.176, 7.184], ["M6", 28.816, 7.184], ["M6", 37.456, 7.184], ["M6", 46.096, 7.184], ["M6", 54.736, 7.184], ["M6", 63.376, 7.184], ["M6", 72.016, 7.184], ["M6", 80.656, 7.184], ["M6", 89.296, 7.184], ["M6", 97.936, 7.184], ["M6", 106.576, 7.184], ["M6", 115.216, 7.184],
    ["M6", 2.896, 11.504], ["M6", 11.536, 11.504], ["M6", 20.176, 11.504], ["M6", 28.816, 11.504], ["M6", 37.456, 11.504], ["M6", 46.096, 11.504], ["M6", 54.736, 11.504], ["M6", 63.376, 11.504], ["M6", 72.016, 11.504], ["M6", 80.656, 11.504], ["M6", 89.296, 11.504], ["M6", 97.936, 11.504], ["M6", 106.576, 11.504], ["M6", 115.216, 11.504],
    ["M6", 2.896, 15.824], ["M6", 11.536, 15.824], ["M6", 20.176, 15.824], ["M6", 28.816, 15.824], ["M6", 37.456, 15.824], ["M6", 46.096, 15.824], ["M6", 54.736, 15.824], ["M6", 63.376, 15.824], ["M6", 72.016, 15.824], ["M6", 80.656, 15.824], ["M6", 89.296, 15.824], ["M6", 97.936, 15.824], ["M6", 106.576, 15.824], ["M6", 115.216, 15.824],
    ["M6", 2.896, 20.144], ["M6", 11.536, 20.144], ["M6", 20.176, 20.144], ["M6", 28.816, 20.144], ["M6", 37.456, 20.144], ["M6", 46.096, 20.144], ["M6", 54.736, 20.144], ["M6", 63.376, 20.144], ["M6", 72.016, 20.144], ["M6", 80.656, 20.144], ["M6", 89.296, 20.144], ["M6", 97.936, 20.144], ["M6", 106.576, 20.144], ["M6", 115.216, 20.144],
    ["M6", 2.896, 24.464], ["M6", 11.536, 24.464], ["M6", 20.176, 24.464], ["M6", 28.816, 24.464], ["M6", 37.456, 24.464], ["M6", 46.096, 24.464], ["M6", 54.736, 24.464], ["M6", 63.376, 24.464], ["M6", 72.016, 24.464], ["M6", 80.656, 24.464], ["M6", 89.296, 24.464], ["M6", 97.936, 24.464], ["M6", 106.576, 24.464], ["M6", 115.216, 24.464],
    ["M6", 2.896, 28.784], ["M6", 11.536, 28.784], ["M6", 20.176, 28.784], ["M6", 28.816, 28.784], ["M6", 37.456, 28.784], ["M6", 46.096, 28.784], ["M6", 54.736, 28.784], ["M6", 63.376, 28.784], ["M6", 72.016, 28.784], ["M6", 80.656, 28.784], ["M6", 89.296, 28.784], ["M6", 97.936, 28.784], ["M6", 106.576, 28.784], ["M6", 115.216, 28.784],
    ["M6", 2.896, 33.104], ["M6", 11.536, 33.104], ["M6", 20.176, 33.104], ["M6", 28.816, 33.104], ["M6", 37.456, 33.104], ["M6", 46.096, 33.104], ["M6", 54.736, 33.104], ["M6", 63.376, 33.104], ["M6", 72.016, 33.104], ["M6", 80.656, 33.104], ["M6", 89.296, 33.104], ["M6", 97.936, 33.104], ["M6", 106.576, 33.104], ["M6", 115.216, 33.104],
    ["M6", 2.896, 37.424], ["M6", 11.536, 37.424], ["M6", 20.176, 37.424], ["M6", 28.816, 37.424], ["M6", 37.456, 37.424], ["M6", 46.096, 37.424], ["M6", 54.736, 37.424], ["M6", 63.376, 37.424], ["M6", 72.016, 37.424], ["M6", 80.656, 37.424], ["M6", 89.296, 37.424], ["M6", 97.936, 37.424], ["M6", 106.576, 37.424], ["M6", 115.216, 37.424],
    ["M6", 2.896, 41.744], ["M6", 11.536, 41.744], ["M6", 20.176, 41.744], ["M6", 28.816, 41.744], ["M6", 37.456, 41.744], ["M6", 46.096, 41.744], ["M6", 54.736, 41.744], ["M6", 63.376, 41.744], ["M6", 72.016, 41.744], ["M6", 80.656, 41.744], ["M6", 89.296, 41.744], ["M6", 97.936, 41.744], ["M6", 106.576, 41.744], ["M6", 115.216, 41.744],
    ["M6", 2.896, 46.064], ["M6", 11.536, 46.064], ["M6", 20.176, 46.064], ["M6", 28.816, 46.064], ["M6", 37.456, 46.064], ["M6", 46.096, 46.064], ["M6", 54.736, 46.064], ["M6", 63.376, 46.064], ["M6", 72.016, 46.064], ["M6", 80.656, 46.064], ["M6", 89.296, 46.064], ["M6", 97.936, 46.064], ["M6", 106.576, 46.064], ["M6", 115.216, 46.064],
]
sources.VSS = [
    ["M6", 2.160, 2.160], ["M6", 10.800, 2.160], ["M6", 19.440, 2.160], ["M6", 28.080, 2.160], ["M6", 36.720, 2.160], ["M6", 45.360, 2.160], ["M6", 54.000, 2.160], ["M6", 62.640, 2.160], ["M6", 71.280, 2.160], ["M6", 79.920, 2.160], ["M6", 88.560, 2.160], ["M6", 97.200, 2.160], ["M6", 105.840, 2.160], ["M6", 114.480, 2.160],
    ["M6", 2.160, 6.480], ["M6", 10.800, 6.480], ["M6", 19.440, 6.480], ["M6", 28.080, 6.480], ["M6", 36.720, 6.480], ["M6", 45.360, 6.480], ["M6", 54.000, 6.480], ["M6", 62.640, 6.480], ["M6", 71.280, 6.480], ["M6", 79.920, 6.480], ["M6", 88.560, 6.480], ["M6", 97.200, 6.480], ["M6", 105.840, 6.480], ["M6", 114.480, 6.480],
    ["M6", 2.160, 10.800], ["M6", 10.800, 10.800], ["M6", 19.440, 10.800], ["M6", 28.080, 10.800], ["M6", 36.720, 10.800], ["M6", 45.360, 10.800], ["M6", 54.000, 10.800], ["M6", 62.640, 10.800], ["M6", 71.280, 10.800], ["M6", 79.920, 10.800], ["M6", 88.560, 10.800], ["M6", 97.200, 10.800], ["M6", 105.840, 10.800], ["M6", 114.480, 10.800],
    ["M6", 2.160, 15.120], ["M6", 10.800, 15.120], ["M6", 19.440, 15.120], ["M6", 28.080, 15.120], ["M6", 36.720, 15.120], ["M6", 45.360, 15.120], ["M6", 54.000, 15.120], ["M6", 62.640, 15.120], ["M6", 71.280, 15.120], ["M6", 79.920, 15.120], ["M6", 88.560, 15.120], ["M6", 97.200, 15.120], ["M6", 105.840, 15.120], ["M6", 114.480, 15.120],
    ["M6", 2.160, 19.440], ["M6", 10.800, 19.440], ["M6", 19.440, 19.440], ["M6", 28.080, 19.440], ["M6", 36.720, 19.440], ["M6", 45.360, 19.440], ["M6", 54.000, 19.440], ["M6", 62.640, 19.440], ["M6", 71.280, 19.440], ["M6", 79.920, 19.440], ["M6", 88.560, 19.440], ["M6", 97.200, 19.440], ["M6", 105.840, 19.440], ["M6", 114.480, 19.440],
    ["M6", 2.160, 23.760], ["M6", 10.800, 23.760], ["M6", 19.440, 23.760], ["M6", 28.080, 23.760], ["M6", 36.720, 23.760], ["M6", 45.360, 23.760], ["M6", 54.000, 23.760], ["M6", 62.640, 23.760], ["M6", 71.280, 23.760], ["M6", 79.920, 23.760], ["M6", 88.560, 23.760], ["M6", 97.200, 23.760], ["M6", 105.840, 23.760], ["M6", 114.480, 23.760],
    ["M6", 2.160, 28.080], ["M6", 10.800, 28.080], ["M6", 19.440, 28.080], ["M6", 28.080, 28.080], ["M6", 36.720, 28.080], ["M6", 45.360, 28.080], ["M6", 54.000, 28.080], ["M6", 62.640, 28.080], ["M6", 71.280, 28.080], ["M6", 79.920, 28.080], ["M6", 88.560, 28.080], ["M6", 97.200, 28.080], ["M6", 105.840, 28.080], ["M6", 114.480, 28.080],
    ["M6", 2.160, 32.400], ["M6", 10.800, 32.400], ["M6", 19.440, 32.400], ["M6", 28.080, 32.400], ["M6", 36.720, 32.400], ["M6", 45.360, 32.400], ["M6", 54.000, 32.400], ["M6", 62.640, 32.400], ["M6", 71.280, 32.400], ["M6", 79.920, 32.400], ["M6", 88.560, 32.400], ["M6", 97.200, 32.400], ["M6", 105.840, 32.400], ["M6", 114.480, 32.400],
    ["M6", 2.160, 36.720], ["M6", 10.800, 36.720], ["M6", 19.440, 36.720], ["M6", 28.080, 36.720], ["M6", 36.720, 36.720], ["M6", 45.360, 36.720], ["M6", 54.000, 36.720], ["M6", 62.640, 36.720], ["M6", 71.280, 36.720], ["M6", 79.920, 36.720], ["M6", 88.560, 36.720], ["M6", 97.200, 36.720], ["M6", 105.840, 36.720], ["M6", 114.480, 36.720],
    ["M6", 2.160, 41.040], ["M6", 10.800, 41.040], ["M6", 19.440, 41.040], ["M6", 28.080, 41.040], ["M6", 36.720, 41.040], ["M6", 45.360, 41.040], ["M6", 54.000, 41.040], ["M6", 62.640, 41.040], ["M6", 71.280, 41.040], ["M6", 79.920, 41.040], ["M6", 88.560, 41.040], ["M6", 97.200, 41.040], ["M6", 105.840, 41.040], ["M6", 114.480, 41.040],
    ["M6", 2.160, 45.360], ["M6", 10.800, 45.360], ["M6", 19.440, 45.360], ["M6", 28.080, 45.360], ["M6", 36.720, 45.360], ["M6", 45.360, 45.360], ["M6", 54.000, 45.360], ["M6", 62.640, 45.360], ["M6", 71.280, 45.360], ["M6", 79.920, 45.360], ["M6", 88.560, 45.360], ["M6", 97.200, 45.360], ["M6", 105.840, 45.360], ["M6", 114.480, 45.360],
    ["M6", 2.160, 49.680], ["M6", 10.800, 49.680], ["M6", 19.440, 49.680], ["M6", 28.080, 49.680], ["M6", 36.720, 49.680], ["M6", 45.360, 49.680], ["M6", 54.000, 49.680], ["M6", 62.640, 49.680], ["M6", 71.280, 49.680], ["M6", 79.920, 49.680], ["M6", 88.560, 49.680], ["M6", 97.200, 49.680], ["M6", 105.840, 49.680], ["M6", 114.480, 49.680],
]

# ============================================================================
# Partition bench
# ============================================================================

# Configuration loads cut by cfg_rst_n at the partition's own ports, with
# the cases of tests/cases/cfg_reset_cases.txt
[[extra_bench]]
top       = "rdp_lane_tb"
files     = ["tb/rdp_lane_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=sweep_mid", "+test=sweep_early", "+test=sweep_late", "+test=trace_short", "+test=trace_long"]

# Configuration reloads around cfg_rst_n pulses of one cycle, replayed from
# the formal trace short_clean, with the tag of every word read checked
[[extra_bench]]
top       = "rdp_lane_reload_tb"
files     = ["tests/rdp_lane_reload_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=reload"]
