"""Holds a placed rxe layout and the flow's settings to the floorplan and scan targets.

check_floorplan.py --settings flow/settings.tcl [--settings DERIVATIVE.tcl] [--start PRE_PLACEMENT.def] PLACED.def
A second settings file is read over the first, as the flow reads a derivative's.
Exits 1 on the first broken target group, after printing every finding.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

SCAN_MASTER = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


def read_settings(paths):
    settings = {}
    env = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
                if not match:
                    continue
                value = re.sub(r"\$::env\((\w+)\)", lambda m: env[m.group(1)], match.group(2))
                value = re.sub(r"\$(\w+)", lambda m: str(settings.get(m.group(1), "")), value)
                settings[match.group(1)] = value.strip("{}")
                settings[match.group(1) + "_raw"] = value
    return settings


def number(settings, name):
    return float(settings[name])


class Lef:
    """Sizes, signal pins and pin edges of the masters."""

    def __init__(self, paths):
        self.size = {}
        self.pins = defaultdict(dict)
        self.pin_x = defaultdict(list)
        self.clock_pins = defaultdict(set)
        self.blocks = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        master = pin = None
        use = direction = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and master and pin is None:
                    self.blocks.add(master)
                elif words[0] == "SIZE" and master and pin is None:
                    self.size[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin, use, direction = words[1], "SIGNAL", "INPUT"
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "RECT" and pin and use == "SIGNAL":
                    self.pin_x[master].append(float(words[1]))
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    if use in ("SIGNAL", "CLOCK"):
                        self.pins[master][pin] = direction
                    if use == "CLOCK":
                        self.clock_pins[master].add(pin)
                    pin = None
                elif words[0] == "END" and master and len(words) > 1 and words[1] == master:
                    master = None


class Tech:
    """Routing layers' width and spacing, and the shapes of the technology's vias."""

    def __init__(self, path):
        self.width = {}
        self.spacing = {}
        self.wide_spacing = {}
        self.vias = {}
        layer = via = None
        with open(path) as text:
            lines = text.read().splitlines()
        for index, line in enumerate(lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] == "WIDTH" and layer not in self.width and len(words) == 3:
                self.width[layer] = float(words[1])
            elif layer and words[0] == "SPACING" and len(words) == 3 and layer not in self.spacing:
                self.spacing[layer] = float(words[1])
            elif layer and words[0] == "WIDTH" and len(words) == 3 and words[2] != ";" and layer in self.spacing:
                pass
            elif layer and words[:1] == ["WIDTH"] and len(words) == 4 and words[3] == ";":
                self.wide_spacing[layer] = float(words[2])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                self.vias[via] = []
                shape_layer = None
            elif via and words[0] == "LAYER":
                shape_layer = words[1]
            elif via and words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                self.vias[via].append((shape_layer, box))
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None


class Def:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            halo = "+ HALO" in statement
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location, halo)
        self.pins = {}
        self.directions = {}
        self.supplies = set()
        for statement in self.section(text, "PINS"):
            words = statement.split()
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            self.directions[words[1]] = direction.group(1) if direction else "INPUT"
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                self.supplies.add(words[1])
            if place:
                self.pins[words[1]] = (layer.group(1) if layer else None,
                                       int(place.group(2)) / self.units, int(place.group(3)) / self.units)
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            layer = re.search(r"- LAYER (\w+)", statement)
            soft = "+ SOFT" in statement
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                box = [int(value) / self.units for value in rect.groups()]
                self.blockages.append((layer.group(1) if layer else "placement", soft, box))
        self.nets = {}
        self.clock_nets = set()
        self.rules = {}
        self.routes = {}
        self.wire_layers = set()
        for statement in self.section(text, "NETS"):
            words = statement.split()
            self.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            if "+ USE CLOCK" in statement:
                self.clock_nets.add(words[1])
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
            if rule:
                self.rules[words[1]] = rule.group(1)
            if "+ ROUTED" in statement:
                self.routes[words[1]] = statement[statement.index("+ ROUTED") + 8:]
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
                    self.wire_layers.add(layer)
        self.special = []
        for statement in self.section(text, "SPECIALNETS"):
            for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
                match = re.match(r"\s*(\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?\s*(\w+)?", part)
                if match:
                    self.special.append(match.groups())
        self.rule_width = defaultdict(dict)
        for statement in self.section(text, "NONDEFAULTRULES"):
            name = statement.split()[1]
            for layer, width in re.findall(r"\+ LAYER (\w+) WIDTH (\d+)", statement):
                self.rule_width[name][layer] = int(width) / self.units
        self.vias = {}
        for statement in self.section(text, "VIAS"):
            name = statement.split()[1]
            shapes = [(layer, [int(value) / self.units for value in box])
                      for layer, *box in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\w+) (\w+) (\w+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                             r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", statement)
            if rule:
                cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty = (rule.group(i) for i in range(1, 12))
                rows, columns = int(rule.group(12) or 1), int(rule.group(13) or 1)
                cut_x, cut_y, space_x, space_y = (int(v) / self.units for v in (cut_x, cut_y, space_x, space_y))
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                    ex, ey = int(ex) / self.units, int(ey) / self.units
                    shapes.append((layer, [-width / 2 - ex, -height / 2 - ey, width / 2 + ex, height / 2 + ey]))
            self.vias[name] = shapes

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


class Report:
    def __init__(self):
        self.failed = 0
        self.dfm = []

    def check(self, condition, text, dfm=False):
        line = ("PASS " if condition else "FAIL ") + text
        print(line)
        if dfm:
            self.dfm.append(line)
        if not condition:
            self.failed += 1


def core_box(layout):
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[2] for row in layout.rows)
    y1 = max(row[1] for row in layout.rows) + 0.27
    return x0, y0, x1, y1


def cell_box(lef, master, location):
    width, height = lef.size[master]
    x, y, orient = location
    if orient in ("N", "S", "FN", "FS"):
        return x, y, x + width, y + height
    return x, y, x + height, y + width


def pins_face(lef, master, orient):
    """The edge on which a macro's signal pins lie, as placed."""
    width = lef.size[master][0]
    west = sum(1 for x in lef.pin_x[master] if x < width / 2) >= len(lef.pin_x[master]) / 2
    mirrored = orient in ("FN", "S")
    return "west" if west != mirrored else "east"


def check_die(report, settings, layout, start, lef):
    x0, y0, x1, y1 = core_box(layout)
    die = [float(value) for value in settings["die_size"].split()]
    core = [float(value) for value in settings["core_box"].split()]
    report.check(all(abs(a - b) < 0.0005 for a, b in zip(layout.die, [0.0, 0.0] + die)),
                 f"die {layout.die[2]:.3f} x {layout.die[3]:.3f} um, fixed at {die[0]:.3f} x {die[1]:.3f} um")
    report.check(all(abs(a - b) < 0.0005 for a, b in zip((x0, y0, x1, y1), core)),
                 f"core box ({x0:.3f} {y0:.3f}) to ({x1:.3f} {y1:.3f}) um, fixed at ({core[0]:.3f} {core[1]:.3f}) to "
                 f"({core[2]:.3f} {core[3]:.3f}) um")
    # A side 2 x offset past a whole number of reserved steps puts the reserved tracks on themselves when mirrored.
    offset = number(settings, "reserved_offset")
    step = number(settings, "reserved_pitch") * number(settings, "reserved_every")
    for side, size in (("width", layout.die[2] - layout.die[0]), ("height", layout.die[3] - layout.die[1])):
        residue = round((size - 2 * offset) * 1000) % round(step * 1000)
        report.check(residue == 0, f"die {side} {size:.3f} um is 2 x {offset:g} um past a multiple of {step:g} um"
                     + ("" if residue == 0 else f" (off by {residue / 1000:.3f} um)"))
    aspect = (x1 - x0) / (y1 - y0)
    target = number(settings, "aspect")
    report.check(abs(aspect / target - 1) <= 0.03, f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f} (target {target})")
    if start is None:
        report.check(False, "utilisation at placement start: no pre-placement DEF given")
        return
    area = 0.0
    for master, location, _ in start.components.values():
        width, height = lef.size[master]
        area += width * height
    utilisation = area / ((x1 - x0) * (y1 - y0))
    low, high = (float(value) for value in settings["utilisation_band"].split())
    report.check(low <= utilisation <= high, f"utilisation at placement start {100 * utilisation:.1f}% "
                 f"(band {100 * low:.0f}% to {100 * high:.0f}%)")


def check_macros(report, settings, layout, lef):
    x0, y0, x1, y1 = core_box(layout)
    macros = {name: entry for name, entry in layout.components.items() if entry[0].startswith("fakeram")}
    small = {name: entry for name, entry in macros.items() if entry[0] == "fakeram_256x128"}
    large = {name: entry for name, entry in macros.items() if entry[0] == "fakeram7_256x256"}
    report.check(len(small) == 12 and len(large) == 2, f"{len(small)} 256x128 and {len(large)} 256x256 macros")
    boxes = {name: cell_box(lef, master, location) for name, (master, location, _) in macros.items()}
    rows_ok = all(abs(box[1] - y0) < 0.01 or abs(box[3] - y1) < 0.01 for box in boxes.values())
    report.check(rows_ok, "every macro flush with the south or north core edge")
    west_half = all(box[2] <= x0 + (x1 - x0) * 0.55 for box in boxes.values())
    report.check(west_half, "macros in the west half")
    for name, (master, location, _) in sorted(large.items()):
        face = pins_face(lef, master, location[2])
        report.check(face == "east", f"{name} ({location[2]}) has its pins facing {face}, east wanted, toward the logic")
    channel = number(settings, "macro_channel")
    for name, (master, location, _) in sorted(small.items()):
        box = boxes[name]
        face = pins_face(lef, master, location[2])
        backs = [other for other, other_box in boxes.items() if other != name and abs(other_box[1] - box[1]) < 0.01
                 and abs((other_box[0] if face == "west" else other_box[2]) - (box[2] if face == "west" else box[0])) < 0.01]
        partner_faces = [pins_face(lef, macros[other][0], macros[other][1][2]) for other in backs]
        report.check(len(backs) == 1 and partner_faces[0] != face,
                     f"{name} stands back to back with a partner, pins facing {face}")
        if face == "west":
            neighbours = [other_box[2] for other_box in boxes.values() if abs(other_box[1] - box[1]) < 0.01 and other_box[2] <= box[0] + 0.01]
            gap = box[0] - max(neighbours + [x0])
        else:
            neighbours = [other_box[0] for other_box in boxes.values() if abs(other_box[1] - box[1]) < 0.01 and other_box[0] >= box[2] - 0.01]
            gap = min(neighbours + [x1]) - box[2]
        report.check(gap >= channel - 0.01, f"{name} pins face a channel of {gap:.2f} um")
    report.check(all(entry[2] for entry in macros.values()), "every macro has a halo")


def check_keepouts(report, settings, layout):
    soft = [box for layer, is_soft, box in layout.blockages if layer == "placement" and is_soft]
    report.check(len(soft) >= 8, f"{len(soft)} soft placement blockages over the macro channels")
    die_x1, die_y1 = layout.die[2], layout.die[3]
    offset = number(settings, "reserved_offset")
    step = number(settings, "reserved_pitch") * number(settings, "reserved_every")
    for layer in settings["reserved_layers"].split():
        horizontal = layer == "M6"
        span = die_y1 if horizontal else die_x1
        length = die_x1 if horizontal else die_y1
        blocked = set()
        for name, _, box in layout.blockages:
            if name != layer:
                continue
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            covers = (box[2] - box[0] if horizontal else box[3] - box[1]) >= length - 0.001
            if covers:
                blocked.add(round((low + high) / 2, 3))
        expected = []
        position = offset
        while position < span:
            expected.append(round(position, 3))
            position += step
        missing = [track for track in expected if track not in blocked]
        report.check(not missing and expected, f"{layer}: {len(expected) - len(missing)} of {len(expected)} reserved tracks blocked across the die")


def check_padding(report, settings, layout, lef):
    site = 0.054
    needed = int(settings["padding_sites"])
    least = int(settings["padding_pins"])
    rows = defaultdict(list)
    for name, (master, location, _) in layout.components.items():
        if location is None or master.startswith(("fakeram", "FILLER", "DECAP")):
            continue
        box = cell_box(lef, master, location)
        rows[round(box[1], 3)].append((box[0], box[2], master))
    crowded = {master for master, pins in lef.pins.items() if len(pins) >= least}
    checked = 0
    short = 0
    for cells in rows.values():
        cells.sort()
        for index, (left, right, master) in enumerate(cells):
            if master not in crowded:
                continue
            checked += 1
            before = cells[index - 1][1] if index > 0 else None
            after = cells[index + 1][0] if index + 1 < len(cells) else None
            if (before is not None and left - before < needed * site - 1e-6) or \
               (after is not None and after - right < needed * site - 1e-6):
                short += 1
    report.check(checked > 0 and short == 0, f"{checked} cells with {least} or more signal pins, {short} without {needed} free site on each side",
                 dfm=True)


def check_pins(report, settings, layout):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    sides = {}
    for name, (layer, x, y) in layout.pins.items():
        if abs(x - die_x0) < 0.5:
            sides[name] = "west"
        elif abs(x - die_x1) < 0.5:
            sides[name] = "east"
        elif abs(y - die_y0) < 0.5:
            sides[name] = "south"
        elif abs(y - die_y1) < 0.5:
            sides[name] = "north"
        else:
            sides[name] = "inside"
    groups = [("link", r"^link_", "west"), ("placement and status", r"^(dma|sts)_", "east"),
              ("AHB-Lite", r"^(ahb_|fab_clk|fab_rst_n)", "north"), ("scan", r"^scan_", "south")]
    for label, pattern, side in groups:
        names = [name for name in sides if re.match(pattern, name)]
        wrong = [name for name in names if sides[name] != side]
        report.check(names and not wrong, f"{len(names)} {label} pins on the {side} edge" + (f", not {wrong[:4]}" if wrong else ""))
    clock = layout.pins.get("core_clk")
    report.check(clock is not None and sides["core_clk"] == "west" and clock[2] < 10.0, "core_clk on the west edge at the southwest corner")
    reset = layout.pins.get("core_rst_n")
    report.check(reset is not None and sides["core_rst_n"] == "west" and reset[2] < 15.0, "core_rst_n on the west edge near the corner")
    top = int(settings["top_signal_layer"].lstrip("M"))
    signals = {name: entry for name, entry in layout.pins.items() if name not in layout.supplies}
    high = [name for name, (layer, _, _) in signals.items() if layer and int(layer.lstrip("M")) > top]
    reserved = set(settings["reserved_layers"].split())
    on_reserved = [name for name, (layer, _, _) in signals.items() if layer in reserved]
    report.check(not high and not on_reserved, f"pins on M{top} or below and off the reserved layers")


def driver_of(layout, lef, net):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if layout.directions.get(pin) == "INPUT":
                return ("PIN", pin)
            continue
        master = layout.components[inst][0]
        if lef.pins[master].get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def check_crossings(report, settings, layout, lef):
    """Signals between the macro rows' west part and the logic east of them, against the free M6 tracks over the rows."""
    x0, y0, x1, y1 = core_box(layout)
    boxes = {name: cell_box(lef, master, location) for name, (master, location, _) in layout.components.items()
             if master.startswith("fakeram") and location}
    if not boxes:
        report.check(False, "no macro to find the rows by")
        return
    rows_east = max(box[2] for box in boxes.values())
    south_top = max(box[3] for box in boxes.values() if abs(box[1] - y0) < 0.01)
    north_bottom = min(box[1] for box in boxes.values() if abs(box[3] - y1) < 0.01)

    def point(component, pin):
        if component == "PIN":
            place = layout.pins.get(pin)
            return place[1:] if place else None
        master, location, _ = layout.components.get(component, (None, None, None))
        if not location:
            return None
        if component in boxes:
            box = boxes[component]
            return (box[0] if pins_face(lef, master, location[2]) == "west" else box[2]), (box[1] + box[3]) / 2
        return location[:2]

    crossings = 0
    for net, connections in layout.nets.items():
        if net in layout.clock_nets or net in layout.supplies:
            continue
        xs = [place[0] for place in (point(*connection) for connection in connections) if place]
        if xs and min(xs) < rows_east <= max(xs):
            crossings += 1
    offset = number(settings, "reserved_offset")
    pitch = number(settings, "reserved_pitch")
    every = int(settings["reserved_every"])
    free = 0
    for low, high in ((y0, south_top), (north_bottom, y1)):
        tracks = range(math.ceil((low - offset) / pitch), math.floor((high - offset) / pitch) + 1)
        free += sum(1 for track in tracks if track % every)
    report.check(crossings <= free, f"{crossings} signals cross the macro rows' east end at x {rows_east:.2f} um, "
                 f"against {free} free M6 tracks over the rows ({100 * crossings / free:.0f}%)")

    # where the band's own cells went, for the run records: the rows' tracks are what the check holds
    patterns = re.findall(r"\{([^{}]*)\}", settings.get("band_cells_raw", ""))
    for pattern in patterns:
        groups = defaultdict(lambda: [0, 0])
        for name, (master, location, _) in layout.components.items():
            found = re.search(pattern, name) if location and not master.startswith("fakeram") else None
            if found:
                key = found.group(1) if found.groups() else pattern
                groups[key][1] += 1
                groups[key][0] += x0 <= location[0] < rows_east and south_top <= location[1] < north_bottom
        for key, (inside, total) in sorted(groups.items()):
            print(f"NOTE {inside} of {total} cells of {key} in the band")
        if not groups:
            print(f"NOTE no cell matches the band pattern {pattern}")

def check_chains(report, settings, layout, lef):
    net_of = {}
    for net, members in layout.nets.items():
        for member in members:
            net_of[member] = net
    scan_flops = {name for name, entry in layout.components.items() if SCAN_MASTER.match(entry[0])}
    count = int(settings["scan_chains"])
    fabric = {int(index) for index in settings["fabric_chains"].split()}

    def domain(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = driver_of(layout, lef, net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = layout.components[driver[0]][0]
            inputs = [pin for pin, direction in lef.pins[master].items() if direction == "INPUT"]
            if CLOCK_GATE.match(master):
                net = net_of.get((driver[0], "CLK"))
            elif len(inputs) == 1:
                net = net_of.get((driver[0], inputs[0]))
            else:
                return None
        return None

    def single_input(master):
        pins = lef.pins[master]
        return sum(1 for d in pins.values() if d == "INPUT") == 1 and sum(1 for d in pins.values() if d == "OUTPUT") == 1

    def reached(net):
        """Scan inputs and output ports that a net reaches, straight or through buffers and inverters."""
        found, ports, nets = [], [], [net]
        while nets:
            current = nets.pop()
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    if layout.directions.get(pin) == "OUTPUT":
                        ports.append(pin)
                    continue
                master = layout.components[inst][0]
                if pin == "SI" and inst in scan_flops:
                    found.append(inst)
                elif lef.pins[master].get(pin) == "INPUT" and single_input(master) and not SCAN_MASTER.match(master):
                    output = [name for name, direction in lef.pins[master].items() if direction == "OUTPUT"][0]
                    if (inst, output) in net_of:
                        nets.append(net_of[(inst, output)])
        return found, ports

    seen = set()
    chains = 0
    for index in range(count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        members = []
        domains = set()
        ended = None
        while net is not None and len(members) <= len(scan_flops):
            nexts, ports = reached(net)
            ports = [port for port in ports if port.startswith("scan_out")]
            if ports:
                ended = ports[0]
            if not nexts:
                break
            inst = nexts[0]
            if inst in seen:
                break
            seen.add(inst)
            members.append(inst)
            domains.add(domain(inst))
            net = net_of.get((inst, "QN"))
        wanted = "fab_clk" if index in fabric else "core_clk"
        good = bool(members) and ended == f"scan_out[{index}]" and domains == {wanted}
        chains += good
        report.check(good, f"chain {index}: {len(members)} flops on {sorted(str(d) for d in domains)}, ends at {ended}")
    # A scan flop outside every chain passes only while nothing reads it, as an unused spare.
    def loaded(inst):
        for member, pin in layout.nets.get(net_of.get((inst, "QN")), []):
            if member == "PIN":
                if layout.directions.get(pin) == "OUTPUT":
                    return True
            elif lef.pins[layout.components[member][0]].get(pin) == "INPUT":
                return True
        return False

    outside = sorted(scan_flops - seen)
    stray = [inst for inst in outside if loaded(inst)]
    text = f"{chains} of {count} chains whole, {len(seen)} of {len(scan_flops)} scan flops in them"
    if outside:
        text += f", {len(outside) - len(stray)} unused with open outputs"
    if stray:
        text += f", {len(stray)} read outside every chain (first {stray[0]})"
    report.check(chains == count and not stray, text)


def route_shapes(layout, tech, net):
    """Rectangles of a net's routed metal, as (layer, x0, y0, x1, y1, is_wire)."""
    rule = layout.rules.get(net)
    shapes = []
    for segment in re.split(r"\bNEW\b", layout.routes[net]):
        tokens = re.findall(r"[()]|[^\s()]+", segment)
        if not tokens:
            continue
        layer = tokens[0]
        half = layout.rule_width[rule].get(layer, tech.width.get(layer, 0.0)) / 2 if rule else tech.width.get(layer, 0.0) / 2
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0]) / layout.units
                y = points[-1][1] if values[1] == "*" else int(values[1]) / layout.units
                if points:
                    (px, py) = points[-1]
                    shapes.append((layer, min(px, x) - half, min(py, y) - half, max(px, x) + half, max(py, y) + half, True))
                points.append((x, y))
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                a, b, c, d = (int(value) / layout.units for value in tokens[index + 2:end])
                x, y = points[-1]
                shapes.append((layer, x + a, y + b, x + c, y + d, False))
                index = end + 1
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                index += 2
            elif token in ("+", ";"):
                break
            else:
                x, y = points[-1]
                for via_layer, box in layout.vias.get(token, tech.vias.get(token, [])):
                    shapes.append((via_layer, x + box[0], y + box[1], x + box[2], y + box[3], False))
                index += 1
    return shapes


def special_shapes(layout, tech):
    """Rectangles of the supply nets' wires and vias, as (layer, x0, y0, x1, y1)."""
    shapes = []
    for layer, width, x, y, next_x, next_y, via in layout.special:
        x, y = int(x) / layout.units, int(y) / layout.units
        if next_x is not None:
            x1 = x if next_x == "*" else int(next_x) / layout.units
            y1 = y if next_y == "*" else int(next_y) / layout.units
            half = int(width) / layout.units / 2
            # Special wires end flush with their points, unlike routed ones, so only the sides grow.
            if x == x1:
                shapes.append((layer, x - half, min(y, y1), x + half, max(y, y1)))
            else:
                shapes.append((layer, min(x, x1), y - half, max(x, x1), y + half))
        elif via:
            for via_layer, box in layout.vias.get(via, tech.vias.get(via, [])):
                shapes.append((via_layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    return shapes


def trunk_nets(layout, lef):
    """Clock trunk nets, as the specification has them: every clock net between the root and the cluster drivers,
    that is every clock net that drives no register or macro clock pin directly. A net into clock gates, or into
    gates and buffers together, is a trunk net as much as one into buffers alone. Gives each net's loads by kind."""
    trunks = {}
    for net, members in layout.nets.items():
        if net not in layout.clock_nets or not members:
            continue
        driver = driver_of(layout, lef, net)
        kinds = defaultdict(int)
        for inst, pin in members:
            if (inst, pin) == driver:
                continue
            master = "PIN" if inst == "PIN" else layout.components[inst][0]
            if master in lef.blocks:
                kinds["macro"] += 1
            elif CLOCK_GATE.match(master):
                kinds["gate"] += 1
            elif pin in lef.clock_pins.get(master, ()):
                kinds["register"] += 1
            else:
                kinds["other"] += 1
        if kinds and not kinds["register"] and not kinds["macro"]:
            trunks[net] = dict(kinds)
    return trunks


def check_routes(report, settings, layout, tech, lef, trunk_table=None):
    if not layout.routes:
        print("NOTE no routed wires in this layout, so the routed rules are left for the final one")
        return
    offset = number(settings, "reserved_offset")
    step = number(settings, "reserved_pitch") * number(settings, "reserved_every")
    reserved = settings["reserved_layers"].split()
    track_half = {layer: tech.width[layer] / 2 for layer in reserved}

    # A shape wider than the layer's wire needs the wide spacing from the chip's wire on the track, so those shapes
    # are counted apart.
    def clearance(layer, x0, y0, x1, y1):
        horizontal = layer == "M6"
        low, high = (y0, y1) if horizontal else (x0, x1)
        track = offset + step * round(((low + high) / 2 - offset) / step)
        return min(max(candidate - track_half[layer] - high, low - candidate - track_half[layer])
                   for candidate in (track - step, track, track + step))

    def on_track(layer, x0, y0, x1, y1, wide=False):
        narrow = min(x1 - x0, y1 - y0) <= tech.width[layer] + 1e-6
        gap = tech.spacing[layer] if narrow or not wide else tech.wide_spacing.get(layer, tech.spacing[layer])
        return clearance(layer, x0, y0, x1, y1) < gap - 1e-6

    supply = defaultdict(int)
    wide = defaultdict(int)
    wide_supply = defaultdict(int)
    nearest = {}
    for layer, x0, y0, x1, y1 in special_shapes(layout, tech):
        if layer not in reserved:
            continue
        if on_track(layer, x0, y0, x1, y1):
            supply[layer] += 1
        elif on_track(layer, x0, y0, x1, y1, wide=True):
            wide_supply[layer] += 1
        if min(x1 - x0, y1 - y0) > tech.width[layer] + 1e-6:
            nearest[layer] = min(nearest.get(layer, 1e9), clearance(layer, x0, y0, x1, y1))
    touching = defaultdict(int)
    below = {}
    trunks = trunk_nets(layout, lef)
    trunk_set = set(trunks)
    for net in layout.routes:
        for layer, x0, y0, x1, y1, is_wire in route_shapes(layout, tech, net):
            if layer in reserved and on_track(layer, x0, y0, x1, y1):
                touching[layer] += 1
            elif layer in reserved and on_track(layer, x0, y0, x1, y1, wide=True):
                wide[layer] += 1
            if net in trunk_set and is_wire and layer.startswith("M") and int(layer.lstrip("M")) < 6:
                below[net] = max(below.get(net, 0.0), max(x1 - x0, y1 - y0) - min(x1 - x0, y1 - y0))
    for layer in reserved:
        report.check(touching[layer] == 0 and supply[layer] == 0,
                     f"{layer}: {touching[layer]} signal and {supply[layer]} supply shapes, wires and vias, on a reserved track "
                     f"or within {tech.spacing[layer]:g} um of it", dfm=True)
        spacing = tech.wide_spacing.get(layer, tech.spacing[layer])
        closest = f", the nearest wide supply shape {nearest[layer]:.3f} um from one" if layer in nearest else ""
        report.check(wide[layer] == 0 and wide_supply[layer] == 0,
                     f"{layer}: {wide[layer]} signal and {wide_supply[layer]} supply shapes wider than a wire within the wide "
                     f"spacing of {spacing:g} um of a reserved track{closest}", dfm=True)
    limit = number(settings, "clock_trunk_low_run")
    if trunk_table:
        with open(trunk_table, "w") as text:
            text.write("# clock trunk nets: loads by kind and the longest wire run below M6 (um), "
                       "generated by scripts/check_floorplan.py --trunks\n")
            text.write("net,clock_gates,buffers_and_inverters,longest_run_below_M6_um\n")
            for net in sorted(trunks, key=lambda name: (-below.get(name, 0.0), name)):
                text.write(f"{net},{trunks[net].get('gate', 0)},{trunks[net].get('other', 0)},{below.get(net, 0.0):.2f}\n")
    gated = [net for net in trunks if trunks[net].get("gate")]
    print(f"NOTE clock trunk nets: {len(trunks)}, {len(gated)} of them into clock gates, the longest gate-feeding run below M6 "
                f"{max((below.get(net, 0.0) for net in gated), default=0.0):.1f} um")
    long_runs = sorted((length, net) for net, length in below.items() if length > limit)
    longest = max(below.values(), default=0.0)
    report.check(trunks and not long_runs, f"{len(trunks)} clock trunk nets, {len(long_runs)} with a run of over {limit:g} um below M6"
                 + (f", the longest {long_runs[-1][1]} with {long_runs[-1][0]:.1f} um" if long_runs else f", the longest {longest:.1f} um"),
                 dfm=True)


def check_layers(report, settings, layout):
    top = int(settings["top_signal_layer"].lstrip("M"))
    routing_top = int(settings["routing_layers"].split("-")[-1].lstrip("M"))
    report.check(routing_top <= top, f"signal routing set to {settings['routing_layers']}")
    high = [layer for layer in layout.wire_layers if layer.startswith("M") and int(layer.lstrip("M")) > top]
    report.check(not high, f"no signal wire above M{top}" + (f", found {sorted(high)}" if high else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--start")
    parser.add_argument("--dfm", help="file for the DFM report of a routed layout")
    parser.add_argument("--trunks", help="file for the table of clock trunk nets of a routed layout")
    parser.add_argument("layout")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = settings["platform"]
    paths = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["vts"].split()]
    paths += [f"{platform}/lef/{macro}.lef" for macro in settings["macro_masters"].split()]
    lef = Lef(paths)
    tech = Tech(f"{platform}/lef/asap7_tech_1x_201209.lef")
    layout = Def(arguments.layout)
    start = Def(arguments.start) if arguments.start else None

    report = Report()
    check_die(report, settings, layout, start, lef)
    check_macros(report, settings, layout, lef)
    check_keepouts(report, settings, layout)
    check_padding(report, settings, layout, lef)
    check_pins(report, settings, layout)
    check_crossings(report, settings, layout, lef)
    check_chains(report, settings, layout, lef)
    check_layers(report, settings, layout)
    check_routes(report, settings, layout, tech, lef, arguments.trunks)
    print(f"{report.failed} failed")

    if arguments.dfm:
        padding = int(settings["padding_sites"])
        with open(arguments.dfm, "w") as text:
            text.write(f"DFM report of {os.path.basename(arguments.layout)}, generated by scripts/check_floorplan.py --dfm\n\n")
            text.write(f"Reserved tracks: the first {settings['reserved_layers'].replace(' ', ' and ')} track, "
                       f"{settings['reserved_offset']} um from the die origin, and every {settings['reserved_every']}th after it. "
                       "No wire or via of a signal or supply net may lie on one or within the layer's spacing of it, or within the "
                       "wide spacing if the shape is wider than a wire.\n")
            text.write(f"Padding: every cell whose master has {settings['padding_pins']} or more signal pins keeps {padding} free "
                       f"site on each side, that is no other cell but fill within {padding} site of either side in its row.\n")
            text.write(f"Clock trunks: the clock nets from the root to the cluster drivers, that is every clock net that drives "
                       f"no register or macro clock pin directly (into clock gates, buffers or both), run on M6 and M7, "
                       f"with no run of wire longer than {settings['clock_trunk_low_run']} um on a layer below M6.\n\n")
            for line in report.dfm:
                text.write(line + "\n")
            dfm_failed = sum(line.startswith("FAIL") for line in report.dfm)
            text.write(f"\n{dfm_failed} of {len(report.dfm)} failed\n")
        if len(report.dfm) < 6:
            print(f"FAIL the DFM report holds fewer than its 6 findings: is {arguments.layout} routed?")
            return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
