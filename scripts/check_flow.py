#!/usr/bin/env python3
"""CI gate on the reports of the route and final stages."""

import argparse
import os
import re
import sys

# Library messages that the constraints' reading repeats, about the kit's FF RVT timing groups, not about the SDC
LIBRARY_MESSAGES = ("STA-1122",)


class Unreadable(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise Unreadable(f"no {path}")
    with open(path) as text:
        return text.read()


def find(pattern, text, path):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise Unreadable(f"no line like '{pattern}' in {path}")
    return found


def pending_items(path, level):
    items = {}
    if not os.path.exists(path):
        return items
    for line in open(path):
        match = re.match(rf"^{level}:flow:(\S+)\s+(.*)$", line.strip())
        if match:
            items[match.group(1)] = match.group(2)
    return items


def unconstrained(route, final):
    path = os.path.join(final, "log.txt")
    count = int(find(r"^final: (\d+) unconstrained endpoints", read(path), path)[-1])
    names = read(os.path.join(final, "unconstrained.txt")).split()
    return count == 0 and not names, f"{count} unconstrained endpoints" + (f": {' '.join(names[:5])}" if names else "")


def sdc(route, final):
    path = os.path.join(final, "sdc_messages.txt")
    lines = [line for line in read(path).splitlines() if re.match(r"^\[(WARNING|ERROR)|^Error", line)]
    lines = [line for line in lines if not any(code in line for code in LIBRARY_MESSAGES)]
    return not lines, f"{len(lines)} messages while the SDC was read" + (f", first: {lines[0]}" if lines else "")


def macros(route, final):
    path = os.path.join(final, "log.txt")
    total, bad = find(r"^final: (\d+) macros, (\d+) of them outside the core, unplaced or overlapping", read(path), path)[-1]
    return int(total) > 0 and int(bad) == 0, f"{bad} of {total} macros outside the core, unplaced or overlapping"


def supply(route, final):
    path = os.path.join(final, "log.txt")
    count = int(find(r"^final: (\d+) supply pins on no net", read(path), path)[-1])
    return count == 0, f"{count} supply pins on no net"


def unrouted(route, final):
    path = os.path.join(final, "log.txt")
    count = int(find(r"^final: \d+ supply pins on no net, (\d+) signal nets without wires", read(path), path)[-1])
    return count == 0, f"{count} signal nets without wires"


def drc(route, final):
    log = os.path.join(route, "log.txt")
    last = int(find(r"Number of violations = (\d+)", read(log), log)[-1])
    markers = len(re.findall(r"^\s*violation type", read(os.path.join(route, "drc.rpt")), re.M))
    return last == 0 and markers == 0, f"{last} router violations at the end, {markers} markers in drc.rpt"


def slack(kind):
    def check(route, final):
        figures = []
        route_log = os.path.join(route, "log.txt")
        stage = STAGE[0]
        if stage == "eco":
            # the flow's ECO stage: its last figures, after the round or after its SLVT swap
            pattern = (r"^eco: after the (?:round|swap), setup worst ([-\d.]+) ps at SS, hold worst ([-\d.]+) ps at FF "
                       r"and ([-\d.]+) ps at SS")
            for setup, hold_ff, hold_ss in find(pattern, read(route_log), route_log)[-1:]:
                figures.append((stage, float(setup) if kind == "setup" else min(float(hold_ff), float(hold_ss))))
        else:
            pattern = rf"^{stage}: setup worst ([-\d.]+) ps, total [-\d.]+ ps; hold worst ([-\d.]+) ps"
            for setup, hold in find(pattern, read(route_log), route_log)[-1:]:
                figures.append((stage, float(setup if kind == "setup" else hold)))
        final_log = os.path.join(final, "log.txt")
        for corner, setup, hold in find(r"^final: (\w+) setup worst ([-\d.]+) ps, hold worst ([-\d.]+) ps", read(final_log), final_log):
            figures.append((f"final {corner}", float(setup if kind == "setup" else hold)))
        worst = min(value for _, value in figures)
        return worst >= 0, f"{kind} worst " + ", ".join(f"{value:.1f} ps ({where})" for where, value in figures)
    return check


# the label of the routing stage's slack line: "route" for the flow, "eco" for the flow's ECO stage where a level's
# last violations are closed there, and "eco1" for the ECO 1 stage
STAGE = ["route"]

CHECKS = [("unconstrained", unconstrained), ("sdc", sdc), ("macros", macros), ("supply", supply),
          ("unrouted", unrouted), ("drc", drc), ("setup", slack("setup")), ("hold", slack("hold"))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="folder of the stage that routed last (route, or eco)")
    parser.add_argument("--final", required=True, help="final stage folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="route", help="label of the routing stage's slack line")
    parser.add_argument("--level", default="rxe", help="level whose flow rows of the pending list apply")
    arguments = parser.parse_args()
    STAGE[0] = arguments.stage

    pending = pending_items(arguments.pending, arguments.level)
    failed = 0
    for item, check in CHECKS:
        try:
            passed, text = check(arguments.route, arguments.final)
        except (Unreadable, ValueError) as error:
            passed, text = False, f"cannot be read: {error}"
        if passed and item in pending:
            print(f"FAIL {item}: {text}, and signoff/pending still lists it")
            failed += 1
        elif passed:
            print(f"PASS {item}: {text}")
        elif item in pending:
            print(f"PENDING {item}: {text} ({pending[item]})")
        else:
            print(f"FAIL {item}: {text}")
            failed += 1
    for item in pending:
        if item not in dict(CHECKS):
            print(f"FAIL pending row {arguments.level}:flow:{item} names no item of this gate")
            failed += 1
    print(f"check-flow: {'pass' if not failed else f'FAIL, {failed} items'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
