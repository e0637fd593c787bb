"""Copy of a netlist with one scan chain broken: an SI pin takes the QN of the flop two places ahead, so the flop
between them drops out of its chain."""

import argparse
import json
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
    parser.add_argument("chains", help="chain table of the intact netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    chain = json.load(open(args.chains))[args.chain]
    source = chain["members"][args.position - 2]
    target = chain["members"][args.position]
    instances = {instance.name: instance for instance in Netlist(args.netlist).instances}
    new_net = instances[source].pins["QN"][0]

    text = open(args.netlist).read()
    head = re.search(r"^ \w+ " + re.escape(verilog_name(target)) + r" *\(", text, re.M)
    if not head:
        sys.exit(f"no instance {target} in {args.netlist}")
    end = text.index(";", head.end())
    statement = text[head.start():end]
    rewired, count = re.subn(r"\.SI\([^)]*\)", lambda match: f".SI({verilog_name(new_net)})", statement)
    if count != 1:
        sys.exit(f"{target} has {count} SI connections")
    with open(args.output, "w") as file:
        file.write(text[:head.start()] + rewired + text[end:])
    print(f"scan-bad: chain {args.chain}, {target}/SI now reads {new_net}, the QN of {source}")


if __name__ == "__main__":
    main()
