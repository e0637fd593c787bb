#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one signal pin moved by one routing track, for the release digest comparison."""

import argparse
import re
import sys

# a pin on M4 steps in y, one on M5 in x, by the 0.048 um track pitch
STEP_DBU = 48


def main():
    parser = argparse.ArgumentParser(description="move one pin of a DEF by one track")
    parser.add_argument("source", metavar="IN.def")
    parser.add_argument("target", metavar="OUT.def")
    parser.add_argument("--pin", default="ahb_haddr[0]")
    arguments = parser.parse_args()

    lines = open(arguments.source).read().split("\n")
    start = next((index for index, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line)), None)
    if start is None:
        sys.exit(f"move_def_pin: no PINS section in {arguments.source}")
    layer = None
    for index in range(start, len(lines)):
        line = lines[index]
        if line.startswith("END PINS"):
            break
        if line.strip().startswith(f"- {arguments.pin} "):
            layer = ""
        elif layer is not None:
            found = re.search(r"\+ LAYER (M\d)", line)
            if found:
                layer = found.group(1)
            placed = re.match(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$", line)
            if placed:
                x, y = int(placed.group(2)), int(placed.group(3))
                if int(layer.lstrip("M")) % 2:
                    x += STEP_DBU
                else:
                    y += STEP_DBU
                lines[index] = f"{placed.group(1)}{x} {y}{placed.group(4)}"
                open(arguments.target, "w").write("\n".join(lines))
                print(f"move_def_pin: {arguments.pin} on {layer} moved to ({x}, {y}) in {arguments.target}")
                return 0
    sys.exit(f"move_def_pin: pin {arguments.pin} not placed in {arguments.source}")


if __name__ == "__main__":
    sys.exit(main())
