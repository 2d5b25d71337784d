#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_moved_pin.py : small partition DEF with one PHY pin north
# ----------------------------------------------------------------------------
# Writes floorplan_moved_pin.def and floorplan_moved_pin.mk beside itself. The
# layout meets every floorplan target but one: phy_sym[0] sits on the north
# edge instead of the south edge. floorplan_wide_core.mk sizes the same
# layout's outline for 40% utilization.

import argparse
import os

DBU = 1000
CORE = (864, 1080, 16524, 31320)
DIE = (0, 0, 17388, 32400)
SRAM = ("u_sram", "fakeregfile_64x64", 4104, 2160)
HALO = (2000, 1080, 2000, 1080)
CHAINS = 8


def pin(name, direction, x, y, layer="M5"):
    return ("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n"
            "      + PORT\n"
            "        + LAYER %s ( -12 0 ) ( 12 48 )\n"
            "        + FIXED ( %d %d ) %s ;\n" % (name, name, direction, layer, x, y, "N" if y == 0 else "S"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()

    north, south = DIE[3], DIE[1]
    pins = [
        pin("phy_sym[0]", "INPUT", 2000, north),
        pin("phy_sym[1]", "INPUT", 3000, south),
        pin("lane_clk", "INPUT", 8000, south),
        pin("rd_data[0]", "OUTPUT", 2000 + 400 * (2 * CHAINS + 1), north),
    ]
    for chain in range(CHAINS):
        pins.append(pin("scan_in[%d]" % chain, "INPUT", 2400 + 800 * chain, north))
        pins.append(pin("scan_out[%d]" % chain, "OUTPUT", 2800 + 800 * chain, north))

    components = ["    - %s %s + FIXED ( %d %d ) N + HALO %d %d %d %d ;\n" % (SRAM + HALO)]
    nets = []
    for chain in range(CHAINS):
        flop = "scan_flop_%d" % chain
        components.append("    - %s SDFHx1_ASAP7_75t_R + PLACED ( %d %d ) N ;\n" % (flop, 864 + 540 * chain, 1080))
        nets.append("    - scan_in[%d] ( PIN scan_in[%d] ) ( %s SI ) + USE SIGNAL ;\n" % (chain, chain, flop))
        nets.append("    - scan_out[%d] ( PIN scan_out[%d] ) ( %s QN ) + USE SIGNAL ;\n" % (chain, chain, flop))

    with open(os.path.join(args.output, "floorplan_moved_pin.def"), "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN rdp_lane ;\n")
        out.write("UNITS DISTANCE MICRONS %d ;\n" % DBU)
        out.write("DIEAREA ( %d %d ) ( %d %d ) ;\n" % DIE)
        out.write("COMPONENTS %d ;\n%sEND COMPONENTS\n" % (len(components), "".join(components)))
        out.write("PINS %d ;\n%sEND PINS\n" % (len(pins), "".join(pins)))
        out.write("NETS %d ;\n%sEND NETS\n" % (len(nets), "".join(nets)))
        out.write("END DESIGN\n")

    core_area = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1]) / DBU ** 2
    for name, utilization in (("floorplan_moved_pin.mk", 0.50), ("floorplan_wide_core.mk", 0.40)):
        with open(os.path.join(args.output, name), "w") as out:
            out.write("export CORE_AREA    = %s\n" % " ".join("%.3f" % (value / DBU) for value in CORE))
            out.write("export OUTLINE_AREA = %.1f\n" % (utilization * core_area))


if __name__ == "__main__":
    main()
