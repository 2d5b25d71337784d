#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_views.py : one timing view holding two modes' arcs
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
CELL = re.compile(r'^\s*cell\s*\("([^"]+)"\)\s*\{')
LIBRARY = re.compile(r'^library\s*\(([^)]+)\)')
TEMPLATE = re.compile(r'\b(template_\d+)\b')


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a block's functional and shift-mode timing views of one corner "
                                                 "into one cell, each arc under the mode pin's value.")
    parser.add_argument("--func", required=True, help="functional view")
    parser.add_argument("--shift", required=True, help="shift-mode view")
    parser.add_argument("--mode-pin", default="test_mode", help="input that is 0 in functional and 1 in shift mode")
    parser.add_argument("--library", required=True, help="name of the merged library")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def depth_change(line):
    return line.count("{") - line.count("}")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += depth_change(lines[index])
        if depth == 0:
            return index
    raise ValueError(f"group at line {start + 1} is not closed")


def split_view(lines):
    """Header lines, the cell's first and last line numbers, and the cell's name."""
    for index, line in enumerate(lines):
        match = CELL.match(line)
        if match:
            return index, group_end(lines, index), match[1]
    raise ValueError("no cell group")


def shift_parts(lines, prefix):
    """The shift view's table templates, and its timing groups and joint-input flags by pin."""
    cell_start, cell_end, _ = split_view(lines)
    templates = []
    index = 0
    while index < cell_start:
        if lines[index].lstrip().startswith("lu_table_template("):
            end = group_end(lines, index)
            templates += [TEMPLATE.sub(prefix + r"\1", line) for line in lines[index:end + 1]]
            index = end + 1
        else:
            index += 1

    groups, joint, pin = {}, set(), None
    index = cell_start
    while index <= cell_end:
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match[1]
            groups.setdefault(pin, [])
        elif pin and line.strip() == "behind_joint_inputs : true;":
            joint.add(pin)
        elif pin and line.strip().startswith("timing()"):
            end = group_end(lines, index)
            groups[pin].append([TEMPLATE.sub(prefix + r"\1", body) for body in lines[index:end + 1]])
            index = end + 1
            continue
        index += 1
    return templates, groups, joint


def with_condition(group, condition):
    indent = re.match(r"\s*", group[1])[0]
    return [group[0], f'{indent}when : "{condition}";'] + group[1:]


def main():
    arguments = parse_arguments()
    func = pathlib.Path(arguments.func).read_text().splitlines()
    shift = pathlib.Path(arguments.shift).read_text().splitlines()
    try:
        cell_start, cell_end, cell = split_view(func)
        if split_view(shift)[2] != cell:
            raise ValueError(f"the views hold different cells, {cell} and {split_view(shift)[2]}")
        templates, shift_groups, shift_joint = shift_parts(shift, "shift_")
    except ValueError as error:
        print(f"merge_views: {error}")
        return 1

    func_pins = {PIN.match(line)[1] for line in func[cell_start:cell_end] if PIN.match(line)}
    unknown = sorted(set(shift_groups) - func_pins)
    if unknown or arguments.mode_pin not in func_pins:
        print(f"merge_views: pins not in the functional view: {', '.join(unknown) or arguments.mode_pin}")
        return 1

    # Functional arcs hold while the mode pin is 0, shift arcs while it is 1
    func_condition = f"!{arguments.mode_pin}"
    out, pin, pin_depth, depth, merged = [], None, 0, 0, {"func": 0, "shift": 0}
    index = 0
    while index < len(func):
        line = func[index]
        if index == cell_start:
            out += templates
        if index < cell_start and LIBRARY.match(line):
            line = LIBRARY.sub(f"library ({arguments.library})", line)
        match = PIN.match(line) if cell_start < index < cell_end else None
        if match:
            pin, pin_depth = match[1], depth
        if pin and line.strip().startswith("timing()"):
            end = group_end(func, index)
            out += with_condition(func[index:end + 1], func_condition)
            merged["func"] += 1
            index = end + 1
            continue
        depth += depth_change(line)
        if pin and line.lstrip().startswith("direction") and pin in shift_joint and \
                "behind_joint_inputs : true;" not in [next_line.strip() for next_line in func[index + 1:index + 3]]:
            out += [line, line[:len(line) - len(line.lstrip())] + "behind_joint_inputs : true;"]
            index += 1
            continue
        if pin and depth == pin_depth:
            for group in shift_groups.get(pin, []):
                out += with_condition(group, arguments.mode_pin)
                merged["shift"] += 1
            pin = None
        out.append(line)
        index += 1

    pathlib.Path(arguments.out).write_text("\n".join(out) + "\n")
    print(f"merge_views: {cell} in {arguments.library}, {merged['func']} functional timing groups under "
          f"{func_condition} and {merged['shift']} shift groups under {arguments.mode_pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
