"""Copy of a netlist with spares in which one spare flop is put to use: its QN drives the A input of its group's inv1
in place of the group's tie-low net."""

import argparse
import re
import sys

FLOP = re.compile(r"^ \w+ (spare_(g\d+_\d+)_flop\d) \(", re.M)


def statement(text, name):
    head = re.search(r"^ \w+ " + re.escape(name) + r" \(", text, re.M)
    if not head:
        sys.exit(f"load-spare-flop: no instance {name}")
    return head.start(), text.index(";", head.end()) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = sorted(FLOP.findall(text))
    if not flops:
        sys.exit(f"load-spare-flop: no spare flop in {args.netlist}")
    flop, group = flops[0]
    gate = f"spare_{group}_inv1"
    net = f"{flop}_qn"

    flop_start, flop_end = statement(text, flop)
    old_flop = text[flop_start:flop_end]
    present = re.search(r"\.QN\(\s*([^)\s]*)\s*\)", old_flop)
    if present and present.group(1):
        net = present.group(1)
        new_flop = old_flop
    elif present:
        new_flop = old_flop.replace(present.group(0), f".QN({net})")
    else:
        new_flop = old_flop[:-2].rstrip() + f",\n    .QN({net}));"

    gate_start, gate_end = statement(text, gate)
    old_gate = text[gate_start:gate_end]
    new_gate, count = re.subn(r"\.A\(\s*spare_" + re.escape(group) + r"_low\s*\)", f".A({net})", old_gate)
    if count != 1:
        sys.exit(f"load-spare-flop: {gate}/A is not on spare_{group}_low")

    # the later statement first, so that the earlier one keeps its place
    edits = sorted([(flop_start, flop_end, new_flop), (gate_start, gate_end, new_gate)], reverse=True)
    for start, end, new in edits:
        text = text[:start] + new + text[end:]
    if not present or not present.group(1):
        first = min(flop_start, gate_start)
        text = text[:first] + f" wire {net};\n" + text[first:]
    with open(args.output, "w") as file:
        file.write(text)
    print(f"scan-bad: {flop} now drives {gate}/A through net {net}")


if __name__ == "__main__":
    main()
