"""Writes a copy of a routed DEF with 5 um of M6 wire added to the first routed net, along a reserved track.

wire_on_track.py SETTINGS ROUTED.def PLANTED.def
"""

import re
import sys

settings = open(sys.argv[1]).read()
offset = float(re.search(r"^set reserved_offset (\S+)", settings, re.M).group(1))
step = float(re.search(r"^set reserved_pitch (\S+)", settings, re.M).group(1)) * int(re.search(r"^set reserved_every (\S+)", settings, re.M).group(1))

with open(sys.argv[2]) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
nets = text.index("\nNETS ")
route = re.compile(r"\+ ROUTED [^;]*?;", re.S).search(text, nets)
if not route:
    sys.exit("wire_on_track: no routed net")

track = round((offset + step * round((die[3] / units / 2 - offset) / step)) * units)
x = die[2] // 2
wire = f"\n      NEW M6 ( {x} {track} ) ( {x + 5 * units} {track} )"
end = route.end() - 1
text = text[:end] + wire + " " + text[end:]
with open(sys.argv[3], "w") as stream:
    stream.write(text)
print(f"wire_on_track: M6 wire at y {track / units:.3f} um from x {x / units:.3f} um")
