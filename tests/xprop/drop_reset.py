"""Copy of a netlist in which one control register loses its reset: its D takes its own state back through an
added inverter, so it keeps the unknown value it starts with."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import Netlist  # noqa: E402


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_place.u_sts.main_valid", help="start of the register's name")
    args = parser.parse_args()

    found = [instance for instance in Netlist(args.netlist).instances
             if instance.name.startswith(args.register) and "QN" in instance.pins and "D" in instance.pins]
    if len(found) != 1:
        sys.exit(f"{len(found)} registers named {args.register}* in {args.netlist}")
    register = found[0]
    state = register.pins["QN"][0]

    text = open(args.netlist).read()
    head = re.search(r"^ \w+ " + re.escape(verilog_name(register.name)) + r" *\(", text, re.M)
    end = text.index(";", head.end())
    statement, count = re.subn(r"\.D\([^)]*\)", lambda match: ".D(xprop_hold)", text[head.start():end])
    if count != 1:
        sys.exit(f"{register.name} has {count} D connections")
    hold = f" wire xprop_hold;\n INVx1_ASAP7_75t_R xprop_hold_inverter (.A({verilog_name(state)}),\n    .Y(xprop_hold));\n"
    with open(args.output, "w") as file:
        file.write(text[:head.start()] + hold + statement + text[end:])
    print(f"xprop-bad: {register.name} holds its own state, without reset")


if __name__ == "__main__":
    main()
