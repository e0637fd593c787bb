"""Share of SLVT cells among the standard cells of a flat netlist."""

import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, NetlistError

# fill, decap and tap cells are no logic, as in the sign-off's count of placed cells
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["CLASS"] and macro is not None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                    macro = None
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEFs of the cells and macros, for their classes")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, %%")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        classes = lef_classes(args.lefs)
    except (NetlistError, OSError) as error:
        print(f"check-slvt: FAIL, {error}")
        return 1

    counted = Counter()
    left_out = Counter()
    unknown = Counter()
    for instance in netlist.instances:
        kind = classes.get(instance.cell)
        if kind is None:
            unknown[instance.cell] += 1
        elif kind.startswith(LEFT_OUT) or not kind.startswith("CORE"):
            left_out[kind] += 1
        else:
            counted["SLVT" if SLVT.search(instance.cell) else "other"] += 1

    if unknown:
        print(f"check-slvt: FAIL, no LEF class for {', '.join(sorted(unknown))}")
        return 1
    total = counted["SLVT"] + counted["other"]
    if total == 0:
        print("check-slvt: FAIL, no standard cells counted")
        return 1

    share = 100.0 * counted["SLVT"] / total
    skipped = ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(left_out.items()))
    print(f"slvt: {total} standard cells counted (LEF class CORE, tie cells included), left out: {skipped}")
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"check-slvt: {verdict}, {counted['SLVT']} SLVT cells, {share:.1f}% of {total} (limit {args.limit:g}%)")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
