#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_skew_view.py : timing view of the flat skew partition
# ----------------------------------------------------------------------------
# Writes flat_skew_lane_slow.lib beside itself, the view that the top of the
# flat skew case is read with before the flat run. It holds the partition's
# three input pins and no arcs, since the case's top has no registers whose
# clock arrival the partition could move.

import argparse
import os

# Pin loads in fF, the sum of the cell pins behind each
PINS = (("core_clk", True, 7.2), ("lane_clk", True, 3.6), ("scan_en", False, 30.7))


def library():
    lines = ["/* " + "-" * 75, " * flat_skew_lane_slow.lib : timing view of the flat skew partition",
             " * " + "-" * 72 + " */", "/* Written by flat_skew_view.py. */", "",
             "library (flat_skew_lane_slow) {",
             "  delay_model : table_lookup;",
             '  time_unit : "1ps";',
             '  voltage_unit : "1V";',
             '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";',
             "  capacitive_load_unit (1,fF);",
             "  input_threshold_pct_rise : 50;",
             "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;",
             "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 10;",
             "  slew_lower_threshold_pct_fall : 10;",
             "  slew_upper_threshold_pct_rise : 90;",
             "  slew_upper_threshold_pct_fall : 90;",
             "  nom_process : 1.0;",
             "  nom_temperature : 100.0;",
             "  nom_voltage : 0.63;",
             "",
             '  cell ("rdp_lane") {',
             "    area : 40.0;",
             "    is_macro_cell : true;",
             "    timing_model_type : extracted;"]
    for name, clock, load in PINS:
        lines += [f'    pin ("{name}") {{',
                  "      direction : input;"]
        if clock:
            lines.append("      clock : true;")
        lines += [f"      capacitance : {load};",
                  "    }"]
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()
    with open(os.path.join(arguments.output, "flat_skew_lane_slow.lib"), "w") as handle:
        handle.write(library())


if __name__ == "__main__":
    main()
