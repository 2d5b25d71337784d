#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

# Chains that each level stitches itself
LEVEL_CHAINS = {"rdp_lane": 8, "vostok_rdp": 16}

ORIENT_DEF = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Edge of each port by level; ports that no pattern names go to the default
PIN_SIDES = {
    "rdp_lane": ([(r"phy_sym\[\d+\]|phy_vld|lane_clk|lane_rst_n", "south")], "north"),
    "vostok_rdp": ([(r"phy_sym_\d\[\d+\]|phy_vld\[\d\]|lane_clk\[\d\]|lane_rst_n\[\d\]", "south"),
                    (r"mc_.*|scan_(in|out)\[([0-9]|[1-5][0-9]|6[0-3])\]", "north")], "west"),
}

# Layer of the signal pins on each edge by level
PIN_LAYERS = {
    "rdp_lane": {"south": "M5", "north": "M5"},
    "vostok_rdp": {"south": "M5", "north": "M5", "west": "M6"},
}

# Die area goal of each level in um2, and the top's widest channel
DIE_AREA_GOAL = {"rdp_lane": 6140.0, "vostok_rdp": 102800.0}
CHANNEL_LIMIT = 12.0

ROW_HEIGHT = 0.27


def read_settings(files):
    settings = {}
    for name in files:
        for line in open(name):
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found and not line.lstrip().startswith("#"):
                settings[found.group(1)] = found.group(2)
    return settings


def lef_sizes(files):
    sizes = {}
    for name in files:
        text = open(name).read()
        for found in re.finditer(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return sizes


def statements(section):
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip().startswith("-")]


def read_def(name):
    text = open(name).read()
    design = {"name": re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1),
              "dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    design["rows"] = [tuple(int(value) for value in row) for row in
                      re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]

    components = {}
    block = re.search(r"^COMPONENTS.*?\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for item in statements(block):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3))
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", found.group(3))
        components[found.group(1)] = {
            "master": found.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    block = re.search(r"^PINS.*?\n(.*?)^END PINS", text, re.S | re.M).group(1)
    for item in statements(block):
        name = re.match(r"-\s+(\S+)", item).group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        special = "+ SPECIAL" in item
        pins[name] = {"x": int(place.group(1)) if place else None, "y": int(place.group(2)) if place else None,
                      "layers": layers, "special": special}
    design["pins"] = pins

    nets = {}
    found = re.search(r"^NETS.*?\n(.*?)^END NETS", text, re.S | re.M)
    for item in statements(found.group(1) if found else ""):
        name = re.match(r"-\s+(\S+)", item).group(1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    design["nets"] = nets

    found = re.search(r"^SPECIALNETS.*?\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:\+\s+ROUTED|NEW)\s+(M\d)\s", found.group(1) if found else ""))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, ok, text):
        print("check_floorplan: %s %s %s" % ("pass" if ok else "FAIL", name, text))
        if not ok:
            self.failures += 1


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    if x is None:
        return "unplaced"
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(check, design, level):
    rules, default = PIN_SIDES[level]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        side = next((edge for pattern, edge in rules if re.fullmatch(pattern, name.replace("\\", ""))), default)
        if edge_of(pin, design["die"]) != side:
            wrong.append("%s on %s, not %s" % (name, edge_of(pin, design["die"]), side))
    check.verdict("pin_sides", not wrong, "%d pins on the wrong edge %s" % (len(wrong), "; ".join(wrong[:5])))

    wrong = []
    for name, pin in sorted(design["pins"].items()):
        edge = edge_of(pin, design["die"])
        if not pin["special"] and pin["layers"] != [PIN_LAYERS[level].get(edge)]:
            wrong.append("%s on %s at the %s edge" % (name, "/".join(pin["layers"]), edge))
    check.verdict("pin_layers", not wrong, "%d pins off their edge's layer %s %s"
                  % (len(wrong), PIN_LAYERS[level], "; ".join(wrong[:5])))


def check_macros(check, design, settings, sizes):
    dbu = design["dbu"]
    orients = [ORIENT_DEF[value] for value in settings.get("MACRO_ORIENT", "R0").split()]
    halo_x, halo_y = (round(float(value) * dbu) for value in settings.get("MACRO_PLACE_HALO", "0 0").split())
    macros = {name: item for name, item in design["components"].items()
              if item["master"].startswith(("fakeregfile", "fakeram"))}
    check.verdict("macros", len(macros) > 0, "%d SRAMs" % len(macros))

    for index, (name, item) in enumerate(sorted(macros.items())):
        orient = orients[min(index, len(orients) - 1)]
        check.verdict("macro_fixed", item["status"] == "FIXED", "%s is %s" % (name, item["status"]))
        check.verdict("macro_orient", item["orient"] == orient, "%s faces %s, %s expected" % (name, item["orient"], orient))
        halo = item["halo"]
        check.verdict("macro_halo", halo is not None and min(halo[0], halo[2]) >= halo_x and min(halo[1], halo[3]) >= halo_y,
                      "%s halo %s" % (name, halo))

        # No row may run under the macro or its halo
        width, height = (round(size * dbu) for size in sizes[item["master"]])
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, bottom = item["x"] - halo_x, item["y"] - halo_y
        right, top = item["x"] + width + halo_x, item["y"] + height + halo_y
        row_height = round(ROW_HEIGHT * dbu)
        covered = [row for row in design["rows"]
                   if row[1] < top and row[1] + row_height > bottom and row[0] < right and row[0] + row[2] * row[3] > left]
        check.verdict("macro_keepout", not covered, "%s keep-out holds %d rows" % (name, len(covered)))


def check_utilization(check, design, settings, sizes, target, tolerance):
    if "CORE_AREA" not in settings or "OUTLINE_AREA" not in settings:
        check.verdict("utilization", False, "no CORE_AREA or OUTLINE_AREA in the settings")
        return
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # The core is kept at release 1.2's size, so the planned use (cells,
    # macros and hold allowance) follows the cell count instead of being sized
    # to the target. It is held within 5 points of it: 55% is the most the
    # outline script lets a kept core take, and under 45% the core is far
    # larger than its cells need.
    outline = float(settings["OUTLINE_AREA"]) / core_area
    check.verdict("utilization", abs(outline - target) <= tolerance + 1e-9,
                  "planned %.1f%% of the core, target %.0f%% within %.1f points"
                  % (100 * outline, 100 * target, 100 * tolerance))

    # Placed cells are reported beside it; repair and scan add to them
    placed = [item for item in design["components"].values()
              if item["master"] in sizes and not item["master"].startswith(("FILLER", "DECAP"))]
    area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in placed)
    check.verdict("placed_utilization", bool(placed),
                  "placed %.1f%% of the core (%d cells and macros), reported, not held" % (100 * area / core_area, len(placed)))


def check_die_area(check, design, level):
    die, dbu = design["die"], design["dbu"]
    area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    check.verdict("die_area", area <= DIE_AREA_GOAL[level], "die %.1f um2, at most %.0f" % (area, DIE_AREA_GOAL[level]))


def core_of(design):
    """Rows' bounding box, or None without rows"""
    rows = design["rows"]
    if not rows:
        return None
    row_height = round(ROW_HEIGHT * design["dbu"])
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height]


def signal_pins(design):
    return {name: (pin["x"], pin["y"], "/".join(pin["layers"]))
            for name, pin in design["pins"].items() if not pin["special"]}


def read_reference(name):
    reference = {"pins": {}}
    for line in open(name):
        fields = line.rstrip("\n").split("\t")
        if not line.strip() or line.startswith("#"):
            continue
        if fields[0] == "design":
            reference["design"] = fields[1]
        elif fields[0] in ("die", "core"):
            reference[fields[0]] = [float(value) for value in fields[1:5]]
        elif fields[0] == "pin":
            reference["pins"][fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
        else:
            sys.exit("check_floorplan: %s: unknown line %r" % (name, line))
    for key in ("design", "die", "core"):
        if key not in reference:
            sys.exit("check_floorplan: %s: no %s line" % (name, key))
    return reference


def microns(values, dbu):
    return " ".join("%.3f" % (value / dbu) for value in values)


def check_reference(check, design, reference, level):
    dbu = design["dbu"]
    check.verdict("reference_level", reference["design"] == level == design["name"],
                  "reference of %s, layout of %s, level %s" % (reference["design"], design["name"], level))

    for key, found in (("die", design["die"]), ("core", core_of(design))):
        kept = [round(value * dbu) for value in reference[key]]
        check.verdict("reference_" + key, found == kept, "%s %s, release 1.2 %s"
                      % (key, microns(found, dbu) if found else "without rows", microns(kept, dbu)))

    # Each signal pin by name, placement point and layer
    pins = signal_pins(design)
    kept = {name: (round(x * dbu), round(y * dbu), layer) for name, (x, y, layer) in reference["pins"].items()}
    moved, layers, differences = 0, 0, []
    for name in sorted(set(pins) & set(kept)):
        if pins[name] != kept[name]:
            (x, y, layer), (kept_x, kept_y, kept_layer) = pins[name], kept[name]
            moved += (x, y) != (kept_x, kept_y)
            layers += layer != kept_layer
            place = "(%s) %s" % (microns((x, y), dbu) if x is not None else "unplaced", layer)
            differences.append("%s at %s, release 1.2 (%s) %s" % (name, place, microns((kept_x, kept_y), dbu), kept_layer))
    missing = sorted(set(kept) - set(pins))
    new = sorted(set(pins) - set(kept))
    differences += ["%s missing" % name for name in missing] + ["%s new" % name for name in new]
    check.verdict("reference_pins", not differences,
                  "%d of %d pins differ from release 1.2 (%d moved, %d on another layer, %d missing, %d new)%s"
                  % (len(differences), len(kept), moved, layers, len(missing), len(new),
                     ": " + "; ".join(differences[:5]) if differences else ""))


def trace_chain(design, chain):
    nets = design["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    masters = {name: item["master"] for name, item in design["components"].items()}

    net = pin_net.get(("PIN", "scan_in[%d]" % chain))
    flops, last = 0, None
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if ("PIN", "scan_out[%d]" % chain) in nets[net] and flops > 0:
            return flops, True, last
        frontier, following, reached = [net], None, [net]
        for _ in range(64):
            loads = [(inst, pin) for hop in frontier for inst, pin in nets[hop]]
            scan = [inst for inst, pin in loads if pin == "SI"]
            if scan:
                following = scan[0]
                break
            frontier = [pin_net[(inst, "Y")] for inst, pin in loads
                        if pin == "A" and re.match(r"(BUF|HB|INV)", masters.get(inst, "")) and (inst, "Y") in pin_net]
            reached += frontier
        if following is None:
            # The chain may end behind buffers on the scan_out port
            ends = any(("PIN", "scan_out[%d]" % chain) in nets[hop] for hop in reached)
            return flops, ends and flops > 0, last
        flops += 1
        last = following
        net = pin_net.get((following, "QN"))
    return flops, False, last


def check_scan(check, design, settings, level):
    limit = int(settings.get("SCAN_MAX_LENGTH", "320"))
    chains = []
    for entry in settings.get("SCAN_DOMAINS", "").split():
        clock, first, last = entry.split(":")
        chains += [(clock, chain) for chain in range(int(first), int(last) + 1)]
    ports = {name for name in design["pins"] if name.startswith("scan_in[")}
    missing = [chain for clock, chain in chains if "scan_in[%d]" % chain not in ports]
    check.verdict("scan_chains", len(chains) == LEVEL_CHAINS[level] and not missing,
                  "%d chains in the settings, %d expected, ports missing for %s" % (len(chains), LEVEL_CHAINS[level], missing))
    first_stage = settings.get("SCAN_SYNC_FIRST_STAGE", "*.stage1_q*")
    for clock, chain in chains:
        length, closed, last = trace_chain(design, chain)
        check.verdict("scan_chain", closed and length <= limit,
                      "chain %d on %s: %d flops, %s" % (chain, clock, length, "reaches scan_out" if closed else "open"))
        ends_on_sync = last is not None and fnmatch.fnmatchcase(last.replace("\\", ""), first_stage)
        check.verdict("scan_chain_end", not ends_on_sync, "chain %d ends on %s" % (chain, last))


def check_partitions(check, design, settings):
    dbu = design["dbu"]
    limit = 12.0
    lanes = {}
    for name, item in design["components"].items():
        found = re.fullmatch(r"u_lane(\d)", name)
        if found and item["master"] == "rdp_lane":
            lanes[int(found.group(1))] = item
    check.verdict("partitions", sorted(lanes) == list(range(8)), "partitions %s" % sorted(lanes))
    if not lanes:
        return
    order = sorted(lanes, key=lambda byte: lanes[byte]["x"])
    check.verdict("partition_order", order == sorted(lanes), "west to east %s" % order)
    rows = {lanes[byte]["y"] for byte in lanes}
    row_y = round(float(settings["BLOCK_ROW_Y"]) * dbu)
    check.verdict("partition_row", rows == {row_y}, "partition origins at y %s, strip edge %s" % (sorted(rows), row_y))
    width = lanes[order[1]]["x"] - lanes[order[0]]["x"] - round(float(settings["BLOCK_CHANNEL"]) * dbu)
    gaps = [(lanes[right]["x"] - lanes[left]["x"] - width) / dbu for left, right in zip(order, order[1:])]
    check.verdict("channels", max(gaps) <= limit and min(gaps) >= 0,
                  "channels %.3f to %.3f um, at most %.0f" % (min(gaps), max(gaps), limit))


def check_buffers(check, design, settings, sizes):
    """Capture buffers at the row's ends, pin edges towards the partitions"""
    dbu = design["dbu"]
    lanes = {int(name[6:]): item for name, item in design["components"].items()
             if re.fullmatch(r"u_lane\d", name) and item["master"] == "rdp_lane"}
    buffers = {int(re.search(r"g_device\\?\[(\d)", name).group(1)): item
               for name, item in design["components"].items() if item["master"] == "fakeram_256x128"}
    check.verdict("buffers", sorted(buffers) == [0, 1] and len(lanes) == 8,
                  "capture buffers of devices %s, %d partitions" % (sorted(buffers), len(lanes)))
    if sorted(buffers) != [0, 1] or len(lanes) != 8:
        return

    lane_width, lane_height = (round(size * dbu) for size in sizes["rdp_lane"])
    width, height = (round(size * dbu) for size in sizes["fakeram_256x128"])
    row_y = round(float(settings["BLOCK_ROW_Y"]) * dbu)

    # Device 0 west of byte 0 with its pins (west side as drawn) mirrored to
    # the east, device 1 east of byte 7 as drawn
    channels = {0: lanes[0]["x"] - (buffers[0]["x"] + width), 1: buffers[1]["x"] - (lanes[7]["x"] + lane_width)}
    for device, facing in ((0, "FN"), (1, "N")):
        item = buffers[device]
        check.verdict("buffer_orient", item["orient"] == facing,
                      "device %d's buffer faces %s, %s turns its pins to the partitions" % (device, item["orient"], facing))
        check.verdict("buffer_row", item["y"] < row_y + lane_height and item["y"] + height > row_y + lane_height,
                      "device %d's buffer from y %.3f to %.3f, partitions' top at %.3f"
                      % (device, item["y"] / dbu, (item["y"] + height) / dbu, (row_y + lane_height) / dbu))
        check.verdict("buffer_channel", 0 < channels[device] <= CHANNEL_LIMIT * dbu,
                      "device %d's buffer channel %.3f um, at most %.0f" % (device, channels[device] / dbu, CHANNEL_LIMIT))

    # Each partition's chains come out above it
    stray = []
    for name, pin in design["pins"].items():
        found = re.fullmatch(r"scan_(?:in|out)\\?\[(\d+)\\?\]", name)
        if found and int(found.group(1)) < 64 and pin["x"] is not None:
            lane = lanes[int(found.group(1)) // 8]
            if not lane["x"] <= pin["x"] <= lane["x"] + lane_width:
                stray.append(name)
    check.verdict("scan_ports", not stray, "%d partition scan ports outside their partition's span %s" % (len(stray), stray[:4]))


def check_layers(check, design, settings, top_layer, supply_layer):
    allowed = LAYERS[:LAYERS.index(supply_layer) + 1]
    check.verdict("routing_layer", settings.get("MAX_ROUTING_LAYER") == top_layer,
                  "signals route up to %s" % settings.get("MAX_ROUTING_LAYER"))
    above = sorted(layer for layer in design["special_layers"] if layer not in allowed)
    check.verdict("supply_layers", not above, "grid on %s" % sorted(design["special_layers"]))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", default="rdp_lane", choices=sorted(PIN_SIDES))
    parser.add_argument("--settings", action="append", required=True, help="config.mk and outline.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reference", required=True, help="release 1.2's outline and pins of the level")
    parser.add_argument("--utilization", type=float, default=0.50)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--supply-layer", default="M6")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = lef_sizes(args.lef)
    design = read_def(args.def_file)
    reference = read_reference(args.reference)

    check = Checker()
    check_reference(check, design, reference, args.level)
    check_die_area(check, design, args.level)
    if args.level == "rdp_lane":
        check_utilization(check, design, settings, sizes, args.utilization, args.tolerance)
    else:
        check_partitions(check, design, settings)
        check_buffers(check, design, settings, sizes)
    check_pins(check, design, args.level)
    check_macros(check, design, settings, sizes)
    check_scan(check, design, settings, args.level)
    check_layers(check, design, settings, args.top_layer, args.supply_layer)

    print("check_floorplan: %d failures" % check.failures)
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
