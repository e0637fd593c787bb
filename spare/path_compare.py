"""Setup endpoints of revision B against the grade at SS: each endpoint under the tables' slack bound in either layout,
with the change, and those that lost more than the allowed picoseconds."""

import argparse
import csv
import re
import sys


def read_table(path):
    with open(path) as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise ValueError(f"{path} holds no endpoint")
    return {row["endpoint"]: row for row in rows}


def spare_leaves(spares_path, def_path):
    """Register instance to the leaf net that gained a spare flop, for the registers on those leaves."""
    with open(spares_path) as file:
        leaves = {row["leaf_net"]: row["instance"] for row in csv.DictReader(file) if row["leaf_net"]}
    registers = {}
    section = False
    statement = ""
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) > 1 and words[1] in leaves:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    if pin == "CLK":
                        registers[instance.replace("\\", "")] = (words[1], leaves[words[1]])
    if not leaves or not registers:
        raise ValueError("no leaf net with a spare flop found")
    return registers


def cause(point, registers, role):
    instance = point.rsplit("/", 1)[0]
    if instance in registers:
        leaf, flop = registers[instance]
        return f"{role} leaf {leaf} took {flop}"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the grade's endpoint table")
    parser.add_argument("after", help="revision B endpoint table")
    parser.add_argument("--bound", type=float, required=True, help="slack bound of both tables, ps")
    parser.add_argument("--worse", type=float, default=2.0, help="loss in ps that is listed")
    parser.add_argument("--spares", nargs=2, metavar=("SPARES_CSV", "DEF"),
                        help="spare table and revision B's DEF, to name the leaves that took a spare flop on each path")
    arguments = parser.parse_args()
    try:
        before = read_table(arguments.before)
        after = read_table(arguments.after)
        registers = spare_leaves(*arguments.spares) if arguments.spares else {}
    except (OSError, ValueError, KeyError) as error:
        print(f"path_compare: FAIL, {error}")
        return 1

    losses = []
    for endpoint in sorted(set(before) | set(after)):
        # an endpoint missing from one table has at least the bound there
        old = float(before[endpoint]["slack_ps"]) if endpoint in before else arguments.bound
        new = float(after[endpoint]["slack_ps"]) if endpoint in after else arguments.bound
        start = (after.get(endpoint) or before[endpoint])["startpoint"]
        losses.append((new - old, endpoint, start, old, new))
    losses.sort()
    worse = [loss for loss in losses if loss[0] < -arguments.worse]
    print(f"path_compare: {len(losses)} endpoints under {arguments.bound} ps in either layout, "
          f"worst grade {min(float(r['slack_ps']) for r in before.values()):.1f} ps, "
          f"revision B {min(float(r['slack_ps']) for r in after.values()):.1f} ps")
    print(f"path_compare: {len(worse)} endpoints lost more than {arguments.worse} ps")
    worst = min(losses, key=lambda loss: loss[4])
    listed = worse + [loss for loss in losses[:10] if loss not in worse]
    for change, endpoint, start, old, new in listed + ([worst] if worst not in listed else []):
        causes = [text for text in (cause(start, registers, "launch"), cause(endpoint, registers, "capture")) if text]
        print(f"path_compare: {change:+6.1f} ps  {old:6.1f} -> {new:6.1f}  {endpoint}  from {start}"
              + (f"  ({'; '.join(causes)})" if causes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
