#!/usr/bin/env python3
"""Writes a copy of a placed DEF with the cells that take one context group's macro read data moved east of the rows."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="move the loads of a context group's macro read data east of the macro rows")
    parser.add_argument("source", metavar="IN.def")
    parser.add_argument("target", metavar="OUT.def")
    parser.add_argument("--group", default="tweak")
    parser.add_argument("--x", type=float, default=170.0, help="new x of the moved cells, um")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Where a bank registers its macro's read data, these are the read registers; where the controller registers it
    # behind the bank mux, they are the mux's first cells.
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    macro = re.compile(r"u_intake\.u_context\.g_bank\S*\.u_bank\.u_%s\.u_macro$" % re.escape(arguments.group))
    loads = set()
    for net in re.findall(r"^\s*- .*?;", nets, re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", net)
        if any(macro.match(component) and pin.startswith("rd_out") for component, pin in pins):
            loads.update(component for component, _ in pins if not macro.match(component) and component != "PIN")
    if not loads:
        sys.exit(f"move_group_east: no cell takes the read data of the {arguments.group} macros in {arguments.source}")

    moved = 0

    def move(found):
        nonlocal moved
        if found.group(2) not in loads:
            return found.group(0)
        moved += 1
        return f"{found.group(1)}{round(arguments.x * units)}{found.group(4)}"

    component = re.compile(r"^(\s*- (\S+) \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.M)
    text = component.sub(move, text)
    open(arguments.target, "w").write(text)
    print(f"move_group_east: {moved} of {len(loads)} cells that take the {arguments.group} macros' read data moved to "
          f"x {arguments.x} um")


if __name__ == "__main__":
    sys.exit(main())
