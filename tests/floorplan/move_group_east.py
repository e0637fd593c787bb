#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one context group's bank registers moved east of the macro rows."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="move a context group's bank registers east of the macro rows")
    parser.add_argument("source", metavar="IN.def")
    parser.add_argument("target", metavar="OUT.def")
    parser.add_argument("--group", default="tweak")
    parser.add_argument("--x", type=float, default=170.0, help="new x of the moved cells, um")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"^(\s*- u_intake\.u_context\.g_bank\S*\.u_bank\.%s\S* \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \))"
                         % re.escape(arguments.group), re.M)
    text, moved = pattern.subn(lambda found: f"{found.group(1)}{round(arguments.x * units)}{found.group(3)}", text)
    if not moved:
        sys.exit(f"move_group_east: no placed register of the {arguments.group} group in {arguments.source}")
    open(arguments.target, "w").write(text)
    print(f"move_group_east: {moved} cells of the {arguments.group} group moved to x {arguments.x} um")


if __name__ == "__main__":
    sys.exit(main())
