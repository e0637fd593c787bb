"""Holds a hand-off LEF to the reserved tracks: no obstruction or pin shape on a reserved layer may cover a reserved
track, or come within the layer's spacing of the wire that the chip routes on it.

lef_tracks.py --settings flow/settings.tcl [--settings LEVEL.tcl] MACRO.lef
The reserved tracks are the settings' (the first one reserved_offset from the die origin, then every reserved_every
track of reserved_pitch); the chip's wire on a track is the layer's width from the technology LEF. M6 tracks run
along x (horizontal), M7 tracks along y. Exits 1 if any shape touches a track, or if the LEF has no shape on a
reserved layer or no size, since then nothing was checked.
"""

import argparse
import math
import sys
from collections import defaultdict

from check_floorplan import Tech, number, read_settings


def read_shapes(path, layers):
    """The macro's name, size, and its obstruction and pin rectangles on the given layers."""
    name = size = None
    shapes = []
    layer = owner = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and owner is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                owner = f"pin {words[1]}"
            elif words[0] == "OBS":
                owner = "obstruction"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer in layers and owner:
                coordinates = words[3:7] if words[1] == "MASK" else words[1:5]
                x0, y0, x1, y1 = (float(value) for value in coordinates)
                shapes.append((layer, owner, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] == "END" and len(words) > 1 and owner and owner.startswith("pin ") and owner[4:] == words[1]:
                owner = layer = None
            elif words[0] == "END" and len(words) == 1 and owner == "obstruction":
                owner = layer = None
    return name, size, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    tech = Tech(f"{settings['platform']}/lef/asap7_tech_1x_201209.lef")
    layers = settings["reserved_layers"].split()
    offset = number(settings, "reserved_offset")
    step = number(settings, "reserved_pitch") * number(settings, "reserved_every")

    name, size, shapes = read_shapes(arguments.lef, layers)
    failed = False
    if size is None:
        print(f"lef_tracks: FAIL {arguments.lef} has no macro size")
        return 1
    for layer in layers:
        if layer not in tech.width or layer not in tech.spacing:
            print(f"lef_tracks: FAIL the technology LEF gives no width or spacing for {layer}")
            return 1
        horizontal = layer == "M6"
        extent = size[1] if horizontal else size[0]
        tracks = [offset + step * k for k in range(int(math.floor((extent - offset) / step)) + 1)]
        half = tech.width[layer] / 2
        spacing = tech.spacing[layer]
        covered = set()
        near = set()
        owners = defaultdict(int)
        nearest = math.inf
        mine = [shape for shape in shapes if shape[0] == layer]
        for _, owner, x0, y0, x1, y1 in mine:
            low, high = (y0, y1) if horizontal else (x0, x1)
            first = max(0, int(math.floor((low - half - spacing - offset) / step)))
            last = int(math.ceil((high + half + spacing - offset) / step))
            for k in range(first, last + 1):
                if k >= len(tracks):
                    break
                track = tracks[k]
                gap = max(low - (track + half), (track - half) - high)
                nearest = min(nearest, gap)
                if gap < -1e-6:
                    covered.add(k)
                    owners[owner.split()[0]] += 1
                elif gap < spacing - 1e-6:
                    near.add(k)
                    owners[owner.split()[0]] += 1
        if not mine:
            print(f"lef_tracks: FAIL {layer}: no obstruction or pin shape in {arguments.lef}, so nothing was checked")
            failed = True
            continue
        verdict = "PASS" if not covered and not near else "FAIL"
        failed |= verdict == "FAIL"
        detail = ", ".join(f"{count} {kind} shapes" for kind, count in sorted(owners.items())) or "none near a track"
        print(f"lef_tracks: {verdict} {name} {layer}: {len(tracks)} reserved tracks, {len(mine)} shapes, "
              f"{len(covered)} tracks covered and {len(near)} more within {spacing:g} um of a shape ({detail}); "
              f"nearest shape {nearest:.3f} um from a track's wire, in {arguments.lef}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
