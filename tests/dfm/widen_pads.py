"""Writes a copy of a routed DEF whose M6 and M7 stack pads (the grid's DRCFILL shapes) reach 0.108 um across the
reserved tracks' direction, 0.058 um from the tracks.

widen_pads.py ROUTED.def PLANTED.def
"""

import re
import sys

ACROSS = 0.108

with open(sys.argv[1]) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
half = round(ACROSS * units / 2)
fill = re.compile(r"NEW (M6|M7) (\d+) \+ SHAPE DRCFILL \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
counts = {"M6": 0, "M7": 0}


# M6 runs east to west, so its pad grows north and south, and M7's east and west.
def widen(match):
    layer, width, x0, y0, x1, y1 = match.group(1), *(int(value) for value in match.groups()[1:])
    counts[layer] += 1
    centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
    vertical = x0 == x1
    if layer == "M6":
        if vertical:
            return f"NEW M6 {width} + SHAPE DRCFILL ( {x0} {centre_y - half} ) ( {x1} {centre_y + half} )"
        return f"NEW M6 {2 * half} + SHAPE DRCFILL ( {x0} {y0} ) ( {x1} {y1} )"
    if vertical:
        return f"NEW M7 {2 * half} + SHAPE DRCFILL ( {x0} {y0} ) ( {x1} {y1} )"
    return f"NEW M7 {width} + SHAPE DRCFILL ( {centre_x - half} {y0} ) ( {centre_x + half} {y1} )"


text = fill.sub(widen, text)
if not counts["M6"] or not counts["M7"]:
    sys.exit(f"widen_pads: no stack pads to widen on {[layer for layer, count in counts.items() if not count]}")
with open(sys.argv[2], "w") as stream:
    stream.write(text)
print(f"widen_pads: {counts['M6']} M6 and {counts['M7']} M7 pads now {ACROSS} um across the tracks")
