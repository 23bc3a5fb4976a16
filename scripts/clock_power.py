"""Clock network power by part, from the per-instance power table of sign-off's power check.

The parts follow the flow's instance names. Their sum must equal sign-off's clock power figure in its report, so
that a clock cell that no part claims, or a part that claims a cell outside the clock network, fails the script.
"""

import argparse
import json
import re
import sys

PARTS = [
    ("leaves", r"clock_leaf_\d+$"),
    ("port register leaves", r"clock_port_leaf_\d+$"),
    ("clock gates and copies", r".*\.u_config_gate\.u_gate(_copy_\d+)?$|.*\.u_gate$"),
    ("trunk level 1", r"clock_trunk_1_\d+$"),
    ("trunk level 2", r"clock_trunk_2_\d+$"),
    ("trunk level 3", r"clock_trunk_3_\d+$"),
    ("trunk roots", r"clock_trunk_root_\d+$"),
    ("test clock root and repeaters", r"clock_trunk_root_test$|clock_test_\d+_\d+$"),
    ("balance cells, clock tree stage", r"clock_balance_\d+$"),
    ("balance cells, routed", r"clock_routed_balance_\d+$"),
    ("fclk and apb_clk trees and muxes", r"clkbuf_\S+_$|u_(fclk|apb_clk)_mux\.u_mux$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="per-instance power table (instance, cell, internal, switching, leakage, total in W)")
    parser.add_argument("report", help="sign-off's report.json with the clock_power_mw figure")
    parser.add_argument("--tolerance", type=float, default=0.01, help="mW between the parts' sum and the figure")
    args = parser.parse_args()

    with open(args.report) as handle:
        figure = json.load(handle)["figures"]["clock_power_mw"]

    patterns = [(name, re.compile(pattern)) for name, pattern in PARTS]
    totals = {name: [0, {}, 0.0, 0.0] for name, _ in PARTS}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"clock power: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"clock power: line {number} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            for name, pattern in patterns:
                if pattern.match(instance):
                    part = totals[name]
                    part[0] += 1
                    size = cell.replace("sky130_fd_sc_hd__", "")
                    part[1][size] = part[1].get(size, 0) + 1
                    part[2] += internal + leakage
                    part[3] += switching
                    break

    parts_sum = sum(internal + switching for _, _, internal, switching in totals.values()) * 1e3
    print(f"{'part':34} {'cells':>6} {'int+leak':>9} {'switching':>10} {'total':>8}  cells by kind")
    for name, (count, sizes, internal, switching) in totals.items():
        kinds = ", ".join(f"{size} {sizes[size]}" for size in sorted(sizes, key=lambda size: -sizes[size]))
        print(f"{name:34} {count:6d} {internal * 1e3:8.2f}  {switching * 1e3:9.2f}  {(internal + switching) * 1e3:7.2f}  {kinds}")
    print(f"{'sum of the parts':34} {'':6} {'':9} {'':10} {parts_sum:7.2f} mW")
    print(f"{'sign-off clock_power_mw':34} {'':6} {'':9} {'':10} {figure:7.2f} mW")
    if abs(parts_sum - figure) > args.tolerance:
        sys.exit(f"clock power: the parts sum to {parts_sum:.3f} mW, sign-off's figure is {figure:.3f} mW")


if __name__ == "__main__":
    main()
