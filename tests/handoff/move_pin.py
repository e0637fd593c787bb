#!/usr/bin/env python3
"""Writes a copy of a block LEF with one pin's shapes moved by one routing track, for lef_compare.py to catch."""

import argparse
import re
import sys

# ASAP7 routes the odd metals vertically, so their tracks step in x, and the even metals in y.
STEP_UM = 0.048


def moved(values, axis, step):
    shifted = []
    for index, value in enumerate(values):
        number = float(value) + (step if index % 2 == axis else 0.0)
        shifted.append(f"{number:.4f}".rstrip("0").rstrip("."))
    return shifted


def main():
    parser = argparse.ArgumentParser(description="move one pin of a LEF by one track")
    parser.add_argument("source", metavar="IN.lef")
    parser.add_argument("target", metavar="OUT.lef")
    parser.add_argument("--pin", help="the pin to move, by default the first signal pin")
    parser.add_argument("--step", type=float, default=STEP_UM)
    arguments = parser.parse_args()

    lines = open(arguments.source).read().split("\n")
    pin = arguments.pin
    if pin is None:
        current = None
        for line in lines:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                current = match.group(1)
            elif current and re.match(r"\s*USE\s+SIGNAL\s*;", line):
                pin = current
                break
    if pin is None:
        raise SystemExit("move_pin: no signal pin")

    inside = False
    layer = None
    count = 0
    for number, line in enumerate(lines):
        if re.match(rf"\s*PIN\s+{re.escape(pin)}\s*$", line):
            inside = True
            continue
        if inside and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            break
        if not inside:
            continue
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"(\s*(?:RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?)([-\d.\s]+?)(\s*;.*)$", line)
        if match:
            metal = re.match(r"M(\d+)$", layer or "")
            if not metal:
                raise SystemExit(f"move_pin: pin {pin} has a shape on {layer}, which is not a metal")
            axis = 0 if int(metal.group(1)) % 2 else 1
            values = moved(match.group(2).split(), axis, arguments.step)
            lines[number] = match.group(1) + " ".join(values) + match.group(3)
            count += 1
    if not count:
        raise SystemExit(f"move_pin: no shape of pin {pin} in {arguments.source}")

    with open(arguments.target, "w") as stream:
        stream.write("\n".join(lines))
    print(f"move_pin: {count} shapes of {pin} on {layer} moved by {arguments.step} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
