"""Writes a copy of a routed DEF with a 30 um M3 run added to a clock net that feeds clock gates and no register.

gate_net_low_run.py ROUTED.def PLANTED.def
The net is a clock trunk net by the specification's rule, so the DFM report must fail on the copy.
"""

import re
import sys

with open(sys.argv[1]) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
masters = {}
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M):
    masters[match.group(1)] = match.group(2)

nets = text.index("\nNETS ")
end_nets = text.index("\nEND NETS", nets)
chosen = None
for statement in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[nets:end_nets], re.M | re.S):
    body = statement.group(2)
    if "+ USE CLOCK" not in body or "+ ROUTED" not in body:
        continue
    loads = re.findall(r"\( (\S+) (\S+) \)", body[:body.index("+")])
    if any(masters.get(inst, "").startswith("ICG") and pin == "CLK" for inst, pin in loads) \
            and not any(masters.get(inst, "").startswith(("SDF", "DFF", "fakeram")) for inst, _ in loads):
        chosen = (statement.group(1), nets + statement.start(2), nets + statement.end(2))
        break
if chosen is None:
    sys.exit("gate_net_low_run: no routed clock net into clock gates alone")

name, start, end = chosen
body = text[start:end]
point = re.search(r"\+ ROUTED \S+ (?:TAPER )?\( (-?\d+) (-?\d+)", body)
x, y = int(point.group(1)), int(point.group(2))
wire = f"\n      NEW M3 ( {x} {y} ) ( {x} {y + 30 * units} )"
text = text[:end] + wire + " " + text[end:]
with open(sys.argv[2], "w") as stream:
    stream.write(text)
print(f"gate_net_low_run: 30 um of M3 added to {name} at ({x / units:.3f}, {y / units:.3f}) um")
