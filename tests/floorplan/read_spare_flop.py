"""Copy of a DEF in which the first spare flop's QN drives its group's first inverter, outside every chain."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        text = file.read()
    flop = re.search(r"^    - (spare_(\S+)_flop1) SDFH", text, re.M)
    if not flop:
        sys.exit(f"read_spare_flop: no spare flop in {source}")
    name, group = flop.groups()
    inverter = f"spare_{group}_inv1"
    pin = f"( {inverter} A )"
    low = re.search(rf"^    - spare_{re.escape(group)}_low .*?;$", text, re.M | re.S)
    if not low or pin not in low.group(0):
        sys.exit(f"read_spare_flop: {inverter} A is not on spare_{group}_low")
    text = text[:low.start()] + low.group(0).replace(pin, "", 1) + text[low.end():]
    count = re.search(r"^NETS (\d+) ;$", text, re.M)
    text = text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;\n    - spare_planted ( {name} QN ) {pin} + USE SIGNAL ;" + text[count.end():]
    with open(target, "w") as file:
        file.write(text)
    print(f"read_spare_flop: {name} QN drives {inverter} A")


if __name__ == "__main__":
    main()
