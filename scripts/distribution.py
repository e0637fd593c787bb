#!/usr/bin/env python3
"""Where the key and block distribution of a routed rxe lies: the two key macros, the fan-out stage, the two column
stages and the five engines, with their centres, extents and the distances between the stages, from the DEF.
A key macro's place is the middle of its east edge, where its pins face the logic.

distribution.py ROUTED.def
Prints one line a group and one a hop; exits 1 if a group has no cell.
"""

import os
import re
import statistics
import sys

LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/fakeram7_256x256.lef")

GROUPS = (
    ("data-key macro", r"^u_engines\.u_data_key\.u_macro$"),
    ("tweak-key macro", r"^u_engines\.u_tweak_key\.u_macro$"),
    ("fan-out stage (send_key, send_block)", r"^u_engines\.send_(key|block)\\?\["),
    ("column 0 stage (key, block)", r"^u_engines\.g_column\\?\[0\\?\]\.(key|block)\\?\["),
    ("column 1 stage (key, block)", r"^u_engines\.g_column\\?\[1\\?\]\.(key|block)\\?\["),
) + tuple((f"engine {index}", rf"^u_engines\.g_engine\\?\[{index}\\?\]\.") for index in range(5))

HOPS = (
    ("data-key macro", "fan-out stage (send_key, send_block)"),
    ("tweak-key macro", "fan-out stage (send_key, send_block)"),
    ("fan-out stage (send_key, send_block)", "column 0 stage (key, block)"),
    ("fan-out stage (send_key, send_block)", "column 1 stage (key, block)"),
) + tuple((f"column {0 if index < 3 else 1} stage (key, block)", f"engine {index}") for index in range(5))


def main():
    text = open(sys.argv[1]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    places = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body, re.S):
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(LEF).read())
    width, height = float(size.group(1)), float(size.group(2))
    for name in list(places):
        if re.search(r"^u_engines\.u_(data|tweak)_key\.u_macro$", name):
            x, y = places[name]
            places[name] = (x + width, y + height / 2)
    centres = {}
    failed = False
    for title, pattern in GROUPS:
        points = [place for name, place in places.items() if re.search(pattern, name)]
        if not points:
            print(f"FAIL {title}: no cell matches {pattern}")
            failed = True
            continue
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        centre = (statistics.median(xs), statistics.median(ys))
        centres[title] = centre
        low = (xs[len(xs) // 20], ys[len(ys) // 20])
        high = (xs[-1 - len(xs) // 20], ys[-1 - len(ys) // 20])
        print(f"{title}: {len(points)} cells, median at ({centre[0]:.1f}, {centre[1]:.1f}) um, "
              f"90% within x {low[0]:.1f} to {high[0]:.1f} and y {low[1]:.1f} to {high[1]:.1f} um")
    for source, target in HOPS:
        if source in centres and target in centres:
            (x0, y0), (x1, y1) = centres[source], centres[target]
            print(f"hop {source} -> {target}: {abs(x1 - x0) + abs(y1 - y0):.1f} um (Manhattan, median to median)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
