#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_skew.py : small two-level design that flat timing must fail
# ----------------------------------------------------------------------------
# Writes flat_skew_lane.v, flat_skew_top.v, their SPEFs and flat_skew.sdc
# beside itself. Eight copies of a small rdp_lane hold both Gray buses with
# their real register names, and three faults that only a flat run sees:
#   - the partition's SPEF puts 3 pF on one core_clk path, so setup fails
#   - the read pointer's first stages hang on lane_clk behind eight buffers,
#     so the lane clock skew is over 80 ps
#   - bit 6 of the write pointer passes four delay cells, so that bus spreads
#     by far more than 120 ps and stays within 800 ps

import argparse
import os

FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
DELAY = "HB4xp67_ASAP7_75t_R"
WIDTH = 7
LANES = 8
CLOCK_BUFFERS = 8
DELAY_CELLS = 4
SLOW_NET_FF = 3000

SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "none"
*VENDOR "vostok-rdp"
*PROGRAM "flat_skew.py"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

"""


def banner(name, description):
    rule = "// " + "-" * 76 + "\n"
    return f"{rule}// {name} : {description}\n{rule}\n"


def flop(name, clock, data, output):
    return (f"  {FLOP} \\{name}  (.CLK({clock}),\n    .D({data}),\n    .QN({output}),\n"
            f"    .SE(scan_en),\n    .SI({data}));\n")


def cell(kind, name, source, target):
    return f"  {kind} {name} (.A({source}),\n    .Y({target}));\n"


def lane_netlist():
    wires = ["lane_clk_late", "write_gray_slow", "slow_q", "slow_d", "slow_net", "slow_end"]
    body = []

    # Lane clock to the read pointer's first stages, late by a buffer chain
    source = "lane_clk"
    for index in range(CLOCK_BUFFERS):
        target = "lane_clk_late" if index == CLOCK_BUFFERS - 1 else f"lane_clk_tap{index}"
        if target != "lane_clk_late":
            wires.append(target)
        body.append(cell(BUFFER, f"clock_buffer{index}", source, target))
        source = target

    for bit in range(WIDTH):
        wires += [f"write_gray_q{bit}", f"read_gray_q{bit}", f"write_sync_q{bit}", f"read_sync_q{bit}"]
        body.append(flop(f"u_write.write_gray_q[{bit}]$_DFF_P_", "lane_clk", f"write_gray_q{bit}",
                         f"write_gray_q{bit}"))
        body.append(flop(f"u_read.read_gray_q[{bit}]$_DFF_P_", "core_clk", f"read_gray_q{bit}",
                         f"read_gray_q{bit}"))
        write_data = "write_gray_slow" if bit == WIDTH - 1 else f"write_gray_q{bit}"
        body.append(flop(f"u_read.u_sync_write_gray.stage1_q[{bit}]$_DFF_P_", "core_clk", write_data,
                         f"write_sync_q{bit}"))
        body.append(flop(f"u_write.u_sync_read_gray.stage1_q[{bit}]$_DFF_P_", "lane_clk_late",
                         f"read_gray_q{bit}", f"read_sync_q{bit}"))

    # The last write pointer bit reaches its synchronizer through delay cells
    source = f"write_gray_q{WIDTH - 1}"
    for index in range(DELAY_CELLS):
        target = "write_gray_slow" if index == DELAY_CELLS - 1 else f"write_gray_delay{index}"
        if target != "write_gray_slow":
            wires.append(target)
        body.append(cell(DELAY, f"gray_delay{index}", source, target))
        source = target

    # A core_clk path whose net the SPEF loads heavily
    body.append(flop("slow_src", "core_clk", "slow_q", "slow_q"))
    body.append(cell(BUFFER, "slow_buf", "slow_q", "slow_net"))
    body.append(flop("slow_dst", "core_clk", "slow_net", "slow_end"))

    lines = [banner("flat_skew_lane.v", "partition of the flat skew case"),
             "module rdp_lane (core_clk,\n    lane_clk,\n    scan_en);\n",
             " input core_clk;\n input lane_clk;\n input scan_en;\n\n"]
    lines += [f" wire {name};\n" for name in wires]
    lines.append("\n")
    lines += body
    lines.append("endmodule\n")
    return "".join(lines)


def top_netlist():
    lines = [banner("flat_skew_top.v", "top of the flat skew case"),
             "module vostok_rdp (core_clk,\n    scan_en,\n    lane_clk);\n",
             " input core_clk;\n input scan_en;\n input [7:0] lane_clk;\n\n wire core_clk_root;\n\n",
             cell("BUFx4_ASAP7_75t_R", "core_root", "core_clk", "core_clk_root")]
    for lane in range(LANES):
        lines.append(f"  rdp_lane u_lane{lane} (.core_clk(core_clk_root),\n    .lane_clk(lane_clk[{lane}]),\n"
                     f"    .scan_en(scan_en));\n")
    lines.append("endmodule\n")
    return "".join(lines)


def lane_spef():
    return SPEF_HEADER.format(design="rdp_lane") + (
        f"*D_NET slow_net {SLOW_NET_FF}\n"
        "*CONN\n*I slow_buf:Y O\n*I slow_dst:D I\n"
        f"*CAP\n1 slow_dst:D {SLOW_NET_FF}\n"
        "*RES\n1 slow_buf:Y slow_dst:D 0.1\n*END\n")


def top_spef():
    return SPEF_HEADER.format(design="vostok_rdp") + (
        "*D_NET core_clk_root 2\n"
        "*CONN\n*I core_root:Y O\n"
        "*CAP\n1 core_root:Y 2\n*END\n")


SDC = """# ----------------------------------------------------------------------------
# flat_skew.sdc : clocks of the flat skew case, functional mode
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name lane_clk$lane -period 1000 [get_ports "lane_clk\\[$lane\\]"]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    files = {
        "flat_skew_lane.v": lane_netlist(),
        "flat_skew_top.v": top_netlist(),
        "flat_skew_lane.spef": lane_spef(),
        "flat_skew_top.spef": top_spef(),
        "flat_skew.sdc": SDC,
    }
    for name, text in files.items():
        with open(os.path.join(arguments.output, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
