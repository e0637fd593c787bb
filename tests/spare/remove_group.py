"""Copy of a DEF with one complete interior spare group gone, its cells and its tie-low net: the one farthest from
its nearest neighbour group, since the grid's other groups lie closer together where the grid meets the SRAM rows,
and the one nearest the centre of the standard-cell logic among equals. Placement origins stand for centres, the
cells being at most a few sites wide."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from spare_check import INTERIOR_KINDS  # noqa: E402

INTERIOR_NAME = re.compile(r"^spare_(g\d+_\d+)_([a-z0-9]+)$")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


def origin(words):
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            index = words.index(keyword)
            return int(words[index + 2]), int(words[index + 3])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("output")
    args = parser.parse_args()

    # groups and logic
    members = {}
    logic = [0, 0, 0]
    section = None
    with open(args.layout) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and words[:1] == ["-"]:
                place = origin(words)
                match = INTERIOR_NAME.match(words[1])
                if match and place:
                    members.setdefault(match.group(1), {})[match.group(2)] = place
                elif place and KIT_CELL.search(words[2]) and not words[2].startswith(("FILLER", "TAPCELL")) \
                        and not words[1].startswith("spare_"):
                    logic[0] += place[0]
                    logic[1] += place[1]
                    logic[2] += 1
    complete = {group: places for group, places in members.items() if set(places) == set(INTERIOR_KINDS)}
    if not complete or not logic[2]:
        sys.exit(f"remove-group: no complete interior group or no logic in {args.layout}")
    x, y = logic[0] / logic[2], logic[1] / logic[2]

    def centre(group):
        places = list(members[group].values())
        return sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places)

    def isolation(group):
        gx, gy = centre(group)
        nearest = min(abs(ox - gx) + abs(oy - gy) for ox, oy in (centre(other) for other in members if other != group))
        return round(nearest / 1000), -(abs(gx - x) + abs(gy - y))

    group = max(sorted(complete), key=isolation)
    prefix = f"spare_{group}_"
    pin = re.compile(r"\( " + re.escape(prefix) + r"[a-z0-9]+ \S+ \) ?")

    # the copy
    removed_cells = 0
    section = None
    skipping = False
    with open(args.layout) as text, open(args.output, "w") as output:
        for line in text:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                count = int(words[1]) - (len(INTERIOR_KINDS) if section == "COMPONENTS" else 1)
                line = f"{section} {count} ;\n"
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"] and words[1].startswith(prefix):
                removed_cells += 1
                continue
            elif section == "NETS" and words[:1] == ["-"]:
                skipping = words[1] == f"{prefix}low"
            if skipping:
                continue
            if section == "NETS" and prefix in line:
                line = pin.sub("", line)
            output.write(line)
    if removed_cells != len(INTERIOR_KINDS):
        sys.exit(f"remove-group: {removed_cells} cells of {group} removed, {len(INTERIOR_KINDS)} wanted")
    print(f"remove-group: {group} removed with net {prefix}low, its nearest neighbour group {isolation(group)[0]} um away")


if __name__ == "__main__":
    main()
