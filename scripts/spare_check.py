"""Spare cells of a layout with spares: names and masters, ties, open outputs, clocks and the reach of the groups."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import Lef, cell_box

INTERIOR_KINDS = {
    "inv1": "INVx1_ASAP7_75t_L",
    "inv2": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "nand2a": "NAND2x1_ASAP7_75t_L",
    "nand2b": "NAND2x1_ASAP7_75t_L",
    "nor2a": "NOR2x1_ASAP7_75t_L",
    "nor2b": "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "flop1": "SDFHx1_ASAP7_75t_L",
    "flop2": "SDFHx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
CHANNEL_KINDS = {
    "buf1": "BUFx2_ASAP7_75t_L",
    "buf2": "BUFx2_ASAP7_75t_L",
    "inv1": "INVx1_ASAP7_75t_L",
    "inv2": "INVx1_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^spare_(?:(g\d+_\d+)|(ch(\d+)([sn])_q[13]))_([a-z0-9]+)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("core_clk", "fab_clk")
PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER")
SHOWN = 10


class LayoutError(Exception):
    pass


class Layout:
    """What the check reads of a DEF: rows, placed components, pin directions and the connections of every net.
    Fill and tap cells are not kept."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.row_x0 = None
        self.components = {}
        self.port_direction = {}
        self.nets = {}
        self.connections = defaultdict(dict)
        self._read(path)

    def _read(self, path):
        declared = {}
        counted = defaultdict(int)
        section = None
        statement = []
        net = None
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "ROW":
                        x = int(words[3]) / self.units
                        self.row_x0 = x if self.row_x0 is None else min(self.row_x0, x)
                    continue
                if words[:2] == ["END", section]:
                    section = None
                    net = None
                    continue
                if section == "NETS":
                    if words[0] == "-":
                        net = words[1]
                        counted["NETS"] += 1
                        self.nets[net] = []
                        net = self._net_pins(net, words[2:], number)
                    elif net is not None:
                        net = self._net_pins(net, words, number)
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise LayoutError(f"{path}:{number}: unread {section} statement")
                counted[section] += 1
                if section == "COMPONENTS":
                    self._component(statement, number)
                else:
                    direction = statement.index("DIRECTION") if "DIRECTION" in statement else None
                    self.port_direction[statement[1]] = statement[direction + 1] if direction is not None else "INPUT"
                statement = []
        if self.units is None or self.row_x0 is None:
            raise LayoutError(f"{path}: no UNITS or no ROW")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in declared:
                raise LayoutError(f"{path}: no {section} section")
            if declared[section] != counted[section]:
                raise LayoutError(f"{path}: {section} declares {declared[section]} and holds {counted[section]}")

    def _component(self, words, number):
        name, master = words[1], words[2]
        if master.startswith(("FILLER", "TAPCELL")):
            return
        place = None
        for keyword in PLACEMENT:
            if keyword in words:
                index = words.index(keyword)
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise LayoutError(f"{self.path}:{number}: unread placement of {name}")
                place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units, words[index + 5])
        halo = (0.0, 0.0, 0.0, 0.0)
        if "HALO" in words:
            index = words.index("HALO")
            halo = tuple(int(value) / self.units for value in words[index + 1:index + 5])
        self.components[name] = (master, place, halo)

    # the connections come ahead of the first option or the end of the statement
    def _net_pins(self, net, words, number):
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("+", ";"):
                return None
            if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise LayoutError(f"{self.path}:{number}: unread connection of net {net}")
            instance, pin = words[index + 1], words[index + 2]
            if instance == "PIN":
                self.nets[net].append((None, pin))
            else:
                self.nets[net].append((instance, pin))
                self.connections[instance][pin] = net
            index += 4
        return net


class Group:
    def __init__(self, name, channel):
        self.name = name
        self.channel = channel
        self.kinds = CHANNEL_KINDS if channel else INTERIOR_KINDS
        self.members = {}

    @property
    def complete(self):
        return set(self.members) == set(self.kinds)


def centre(lef, master, place):
    x0, y0, x1, y1 = cell_box(lef, master, place)
    return (x0 + x1) / 2, (y0 + y1) / 2


def sram_channels(layout, lef):
    """Pin channels by (index, side): the gaps between the core's west edge, or an SRAM, and the next SRAM of a row
    that are wider than the halos facing them, over the row's height."""
    rows = defaultdict(list)
    for name, (master, place, halo) in layout.components.items():
        if master in lef.blocks:
            box = cell_box(lef, master, place)
            rows[round(box[1], 3)].append((box, halo))
    if len(rows) > 2:
        raise LayoutError(f"{len(rows)} SRAM rows, the channel names know a south and a north row only")
    channels = {}
    for side, key in zip("sn", sorted(rows)):
        row = sorted(rows[key])
        y0 = min(box[1] for box, _ in row)
        y1 = max(box[3] for box, _ in row)
        left, left_halo = layout.row_x0, 0.0
        index = 0
        for box, halo in row:
            if box[0] - left > left_halo + halo[0] + 1e-6:
                channels[(index, side)] = (left, y0, box[0], y1)
                index += 1
            left, left_halo = box[2], halo[2]
    return channels


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def reach(point, extremes):
    x, y = point
    a, b, c, d = extremes
    return max(x + y + a, x - y + b, -x + y + c, -x - y + d)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--reach", type=float, default=35.0, help="largest distance from a cell to a group, um")
    args = parser.parse_args()

    try:
        if not args.lefs:
            raise LayoutError("no LEF given")
        lef = Lef(args.lefs)
        layout = Layout(args.layout)
        channels = sram_channels(layout, lef)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"spare-check: FAIL, {error}")
        return 1

    failed = []

    def item(name, problems, summary):
        if problems:
            print(f"spare: FAIL {name}, {summary}")
            for problem in problems[:SHOWN]:
                print(f"spare:   {problem}")
            if len(problems) > SHOWN:
                print(f"spare:   and {len(problems) - SHOWN} more")
            failed.append(f"{name} ({summary})")
        else:
            print(f"spare: {name} pass, {summary}")

    # names, kinds and masters
    groups = {}
    spares = {}
    problems = []
    for name, (master, place, _) in sorted(layout.components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        channel = (int(match.group(3)), match.group(4)) if match and match.group(2) else None
        group_name = match and (match.group(1) or match.group(2))
        kinds = CHANNEL_KINDS if channel else INTERIOR_KINDS
        if not match or match.group(5) not in kinds:
            problems.append(f"{name} ({master}) is no spare name")
            continue
        if channel and channel not in channels:
            problems.append(f"{name} names channel {channel[0]}{channel[1]}, which the SRAM rows do not have")
            continue
        if master not in lef.size:
            problems.append(f"{name} has master {master}, which no LEF holds")
            continue
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        kind = match.group(5)
        group = groups.setdefault(group_name, Group(group_name, channel))
        group.members[kind] = name
        spares[name] = (group, kind)
        if master != kinds[kind]:
            problems.append(f"{name} is {master}, {kinds[kind]} wanted")
    for group in groups.values():
        missing = [kind for kind in group.kinds if kind not in group.members]
        if missing:
            problems.append(f"group {group.name} lacks {', '.join(missing)}")
    interior = sum(1 for group in groups.values() if not group.channel)
    print(f"spare: {len(groups)} groups, {interior} interior and {len(groups) - interior} in SRAM pin channels, "
          f"{len(spares)} cells")
    census = defaultdict(int)
    for name, (group, kind) in spares.items():
        census[(kind, layout.components[name][0])] += 1
    for (kind, master), count in sorted(census.items()):
        print(f"spare:   {kind:7} {master:22} {count}")
    if not spares:
        problems.append("no spare cell in the layout")
    item("names", problems, plural(len(problems), "problem") if problems else
         f"every group has its {len(INTERIOR_KINDS)} or {len(CHANNEL_KINDS)} kinds on their masters")
    if not spares:
        print(f"spare-check: FAIL, {failed[0]}")
        return 1

    def is_output(instance, pin):
        if instance is None:
            return layout.port_direction.get(pin) == "INPUT"
        master = layout.components.get(instance, ("",))[0]
        return lef.pins.get(master, {}).get(pin) == "OUTPUT"

    # ties and open outputs
    problems = []
    tied = 0
    for group in sorted(groups.values(), key=lambda group: group.name):
        low = f"spare_{group.name}_low"
        pins = layout.nets.get(low)
        if pins is None:
            problems.append(f"group {group.name} has no net {low}")
            continue
        drivers = [f"{instance or 'port'}/{pin}" for instance, pin in pins if is_output(instance, pin)]
        if drivers != [f"spare_{group.name}_tielo/L"]:
            problems.append(f"{low} is driven by {', '.join(drivers) or 'nothing'}, spare_{group.name}_tielo/L wanted")
        strangers = [f"{instance or 'port'}/{pin}" for instance, pin in pins
                     if instance not in spares or spares[instance][0] is not group]
        if strangers:
            problems.append(f"{low} reaches {', '.join(strangers[:3])}, outside its group")
    for name, (group, kind) in sorted(spares.items()):
        if kind.startswith("flop"):
            continue
        master = layout.components[name][0]
        low = f"spare_{group.name}_low"
        for pin, direction in sorted(lef.pins[master].items()):
            net = layout.connections[name].get(pin)
            if direction == "OUTPUT" and kind == "tielo":
                continue
            if direction == "OUTPUT" and net is not None:
                problems.append(f"output {name}/{pin} is on net {net}")
            elif direction != "OUTPUT" and net != low:
                problems.append(f"input {name}/{pin} is on {net or 'no net'}, {low} wanted")
            elif direction != "OUTPUT":
                tied += 1
    item("ties", problems, plural(len(problems), "problem") if problems else
         f"{tied} gate inputs on their group's tie-low net, every output open")

    # flops: out of every chain, unused, on a clock leaf
    roots = {}

    def clock_root(net):
        path = []
        root = None
        while net is not None and net not in roots and len(path) < 100:
            path.append(net)
            drivers = [(instance, pin) for instance, pin in layout.nets.get(net, []) if is_output(instance, pin)]
            if len(drivers) != 1:
                break
            instance, pin = drivers[0]
            if instance is None:
                root = pin
                break
            master = layout.components[instance][0]
            inputs = [pin for pin, direction in lef.pins[master].items() if direction == "INPUT"]
            if CLOCK_GATE.match(master):
                net = layout.connections[instance].get("CLK")
            elif len(inputs) == 1:
                net = layout.connections[instance].get(inputs[0])
            else:
                break
        else:
            root = roots.get(net)
        for visited in path:
            roots[visited] = root
        return root

    def drives_registers(net):
        for instance, pin in layout.nets.get(net, []):
            if instance is None or instance in spares:
                continue
            master = layout.components.get(instance, ("",))[0]
            if SEQUENTIAL.match(master) and pin in lef.clock_pins[master]:
                return True
        return False

    problems = []
    flops = 0
    leaves = defaultdict(set)
    for name, (group, kind) in sorted(spares.items()):
        if not kind.startswith("flop"):
            continue
        flops += 1
        master = layout.components[name][0]
        low = f"spare_{group.name}_low"
        used = []
        for pin, direction in sorted(lef.pins[master].items()):
            net = layout.connections[name].get(pin)
            if pin in lef.clock_pins[master]:
                root = clock_root(net) if net else None
                if root not in CLOCK_PORTS:
                    problems.append(f"{name}/{pin} is on {net or 'no net'}, which does not come from "
                                    f"{' or '.join(CLOCK_PORTS)} through the clock tree")
                elif not drives_registers(net):
                    problems.append(f"{name}/{pin} is on {net}, which clocks no register of the design, so no leaf")
                else:
                    leaves[root].add(net)
            elif direction == "OUTPUT" and net is not None:
                used.append(f"{pin} on {net}")
            elif direction != "OUTPUT" and net != low:
                used.append(f"{pin} on {net or 'no net'}")
        if used:
            problems.append(f"{name} is in a chain or used: {', '.join(used)}")
    clocks = ", ".join(f"{len(leaves[port])} {port}" for port in CLOCK_PORTS)
    if flops == 0 and spares:
        problems.append("no spare flop")
    item("flops", problems, plural(len(problems), "problem") if problems else
         f"{flops} spare flops tied low with QN open, on {sum(len(nets) for nets in leaves.values())} clock leaves "
         f"({clocks})")

    # reach of the complete groups
    boxes = {}
    extremes = {}
    for group in groups.values():
        places = [centre(lef, *layout.components[name][:2]) for name in group.members.values()]
        corners = [cell_box(lef, *layout.components[name][:2]) for name in group.members.values()]
        boxes[group.name] = (min(box[0] for box in corners), min(box[1] for box in corners),
                             max(box[2] for box in corners), max(box[3] for box in corners))
        if group.complete:
            extremes[group.name] = (max(-x - y for x, y in places), max(-x + y for x, y in places),
                                    max(x - y for x, y in places), max(x + y for x, y in places),
                                    sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # A group's farthest member is never nearer than the mean of its members, so only groups whose mean lies within
    # the reach need the exact distance.
    bucket = args.reach
    interior_buckets = defaultdict(list)
    channel_groups = defaultdict(list)
    for name, values in extremes.items():
        group = groups[name]
        if group.channel:
            channel_groups[group.channel].append(name)
        else:
            interior_buckets[(int(values[4] // bucket), int(values[5] // bucket))].append(name)

    problems = []
    checked = 0
    in_channels = 0
    worst = (-1.0, None, None)
    offenders = []
    for name, (master, place, _) in layout.components.items():
        if name.startswith("spare_") or master in lef.blocks:
            continue
        if master not in lef.size or place is None:
            problems.append(f"cell {name} ({master}) has no LEF size or is not placed")
            continue
        checked += 1
        if not extremes:
            continue
        point = centre(lef, master, place)
        column, row = int(point[0] // bucket), int(point[1] // bucket)
        candidates = [group for dx in (-1, 0, 1) for dy in (-1, 0, 1) for group in interior_buckets[(column + dx, row + dy)]]
        for channel, (x0, y0, x1, y1) in channels.items():
            if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                candidates += channel_groups[channel]
                in_channels += 1
        best = min(((reach(point, extremes[group][:4]), group) for group in candidates), default=(float("inf"), None))
        if best[0] > args.reach:
            wide = [group for group in extremes if not groups[group].channel] + candidates
            best = min(((reach(point, extremes[group][:4]), group) for group in wide), default=(float("inf"), None))
            offenders.append((best[0], name, best[1], point))
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    offenders.sort(reverse=True)
    for distance, name, group, point in offenders:
        problems.append(f"{name} at ({point[0]:.2f}, {point[1]:.2f}) um is {distance:.2f} um from "
                        + (f"the farthest member of {group}" if group else "every group, there being none complete"))
    if checked == 0:
        problems.append("no standard cell to check")
    if not extremes:
        problems.append("no complete group")
    worst_text = f"worst {worst[0]:.2f} um, {worst[1]} to group {worst[2]}" if worst[1] else "no distance"
    checked_text = f"{checked} cells checked, {in_channels} of them in SRAM pin channels"
    item("distance", problems, f"{plural(len(offenders), 'cell')} over {args.reach:g} um, {worst_text}, {checked_text}"
         if problems else f"{worst_text}, {checked_text}, every one within {args.reach:g} um")

    area = sum(lef.size[layout.components[name][0]][0] * lef.size[layout.components[name][0]][1] for name in spares)
    if boxes:
        largest = max(boxes, key=lambda name: max(boxes[name][2] - boxes[name][0], boxes[name][3] - boxes[name][1]))
        x0, y0, x1, y1 = boxes[largest]
        print(f"spare: {area:.2f} um2 of spare cells, largest group box {x1 - x0:.2f} by {y1 - y0:.2f} um ({largest})")

    if failed:
        print(f"spare-check: FAIL, {'; '.join(failed)}")
        return 1
    print(f"spare-check: PASS, {len(groups)} groups of {len(spares)} cells, {worst_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
