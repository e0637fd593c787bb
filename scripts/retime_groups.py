"""Failing setup endpoints of a re-timed layout, by group of paths.

Reads the table that scripts/retime_paths.tcl writes (one line a failing endpoint: endpoint, startpoint, slack, and
the cells of its worst path by threshold-voltage flavour) and prints, for each group, the failing endpoints, the worst
and total negative slack, and the flavour shares of the cells on the group's failing paths. Groups are told by the
registers' names, first match wins; a path that matches no group is counted under its endpoint's unit.

    python3 scripts/retime_groups.py [--rst] paths.csv

Stops with an error on a line it cannot read or on a table without its header line.
"""

import argparse
import csv
import re
import sys

ENGINE = r"u_engines\.g_engine\[\d+\]\.u_engine\."
GROUPS = [
    ("port paths", lambda s, e: "." not in s and "/" not in s or "." not in e and "/" not in e),
    ("ECO 1 counters' event path", lambda s, e: re.search(r"(pi|addr)_error_(seen|count)", s + " " + e)),
    ("round stage one", lambda s, e: re.match(ENGINE + r"half_state", e) and re.match(ENGINE, s)),
    ("round stage two", lambda s, e: re.match(ENGINE + r"(round_state|out_block)", e) and re.match(ENGINE, s)),
    ("key schedule", lambda s, e: re.match(ENGINE + r"(one_key|two_key|key_half)", e) and re.match(ENGINE, s)),
    ("distribution and column stages", lambda s, e: re.match(r"u_engines\.", s) and re.match(ENGINE, e)
        or re.match(r"u_engines\.(send_|g_column|u_data_key|u_tweak_key)", s + e)),
    ("realigner merge and select", lambda s, e: re.match(r"u_realign\.", e)),
    ("CRC step", lambda s, e: re.match(r"u_pi\.", e)),
    ("context forwarding", lambda s, e: re.match(r"u_intake\.u_context\.", e)),
]


def group_of(start, end):
    for name, test in GROUPS:
        if test(start, end):
            return name
    unit = re.match(r"[^./]+", end)
    return "other, " + (unit.group(0) if unit else end)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    args = parser.parse_args()
    groups = {}
    with open(args.table) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["endpoint", "startpoint", "slack_ps", "lvt", "rvt", "slvt", "other"]:
            sys.exit(f"retime_groups: {args.table} has no header line of retime_paths.tcl")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                sys.exit(f"retime_groups: {args.table} line {number} is not read: {row}")
            end, start, slack = row[0], row[1], float(row[2])
            cells = [int(value) for value in row[3:]]
            entry = groups.setdefault(group_of(start, end), {"count": 0, "worst": 0.0, "total": 0.0, "cells": [0, 0, 0, 0]})
            entry["count"] += 1
            entry["worst"] = min(entry["worst"], slack)
            entry["total"] += slack
            entry["cells"] = [a + b for a, b in zip(entry["cells"], cells)]
    order = [name for name, _ in GROUPS] + sorted(name for name in groups if name.startswith("other"))
    rows = []
    for name in order:
        if name not in groups:
            rows.append((name, "0", "", "", "", "", ""))
            continue
        entry = groups[name]
        logic = sum(entry["cells"][:3]) or 1
        shares = [f"{100.0 * value / logic:.0f}%" for value in entry["cells"][:3]]
        rows.append((name, str(entry["count"]), f"{entry['worst']:.1f}", f"{entry['total']:.0f}", *shares))
    total = sum(entry["count"] for entry in groups.values())
    worst = min((entry["worst"] for entry in groups.values()), default=0.0)
    tns = sum(entry["total"] for entry in groups.values())
    rows.append(("all", str(total), f"{worst:.1f}", f"{tns:.0f}", "", "", ""))
    titles = ("Group", "Failing endpoints", "WNS ps", "TNS ps", "LVT", "RVT", "SLVT")
    widths = [max(len(str(row[i])) for row in rows + [titles]) for i in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(t.ljust(w) for t, w in zip(titles, widths)), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    if not args.rst:
        lines = [line for line in lines if not line.startswith("=")]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
