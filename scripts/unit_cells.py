"""Cells of a flat netlist by top-level unit, and by engine inside the engine array."""

import re
import sys
from collections import Counter

UNITS = ("u_intake", "u_realign", "u_engines", "u_pi", "u_place", "u_regs", "u_ahb")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")


def unit_of(name):
    parts = re.split(r"[./]", name.lstrip("\\"))
    if parts[0] not in UNITS:
        return "top", None
    if parts[0] == "u_engines" and len(parts) > 2:
        engine = next((part for part in parts[1:-1] if re.search(r"engine", part)), None)
        return parts[0], engine
    return parts[0], None


def main(path):
    units = Counter()
    engines = Counter()
    flops = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = match.groups()
            unit, engine = unit_of(name)
            units[unit] += 1
            if engine:
                engines[engine] += 1
            if re.match(r"(DFF|SDF)", cell):
                flops[unit] += 1
    total = sum(units.values())
    print(f"{'unit':<28}{'cells':>8}{'flops':>8}")
    for unit in UNITS + ("top",):
        print(f"{unit:<28}{units[unit]:>8}{flops[unit]:>8}")
    for engine in sorted(engines, key=lambda name: [int(n) for n in re.findall(r"\d+", name)] or [0]):
        print(f"{'  ' + engine:<28}{engines[engine]:>8}")
    print(f"{'total':<28}{total:>8}{sum(flops.values()):>8}")


if __name__ == "__main__":
    main(sys.argv[1])
