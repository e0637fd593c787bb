"""Nets of the grade whose wires revision B changed, by kind: signal, clock leaf (a clock net into register clock pins) and
clock trunk. A net whose every wire, via and patch is still covered by its wiring is counted as kept, with a
branch if it gained a spare's pin; a wire split where a branch joins it is still covered."""

import argparse
import re
import sys

PIECE = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\s+NEW\s+")
TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(([^)]*)\)|(\S+)")


def primitives(piece):
    """Wire segments (layer, fixed axis, coordinate, low, high), vias and patches of one DEF routing piece."""
    tokens = TOKEN.findall(piece)
    layer = tokens[0][3]
    wires, others = [], set()
    x = y = None
    for px, py, rect, word in tokens[1:]:
        if rect:
            others.add(("rect", layer, x, y, " ".join(rect.split())))
        elif px:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None and (nx, ny) != (x, y):
                if nx == x:
                    wires.append((layer, "x", x, min(y, ny), max(y, ny)))
                elif ny == y:
                    wires.append((layer, "y", y, min(x, nx), max(x, nx)))
                else:
                    others.add(("diagonal", layer, x, y, nx, ny))
            x, y = nx, ny
        elif word in ("TAPER", "MASK") or word.isdigit() or word.startswith("TAPERRULE"):
            continue
        else:
            others.add(("via", word, x, y))
    return wires, others


def covered(old_wires, old_others, new_wires, new_others):
    if not old_others <= new_others:
        return False
    for layer, axis, position, low, high in old_wires:
        spans = sorted((a, b) for l, ax, pos, a, b in new_wires if (l, ax, pos) == (layer, axis, position) and b >= low and a <= high)
        reach = low
        for a, b in spans:
            if a > reach:
                return False
            reach = max(reach, b)
        if reach < high:
            return False
    return True


def read_nets(path):
    """Masters by instance, and for each regular net its pins, use and set of wire pieces."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS) \d+ ;", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = body.split()
                masters[fields[1]] = fields[2]
                continue
            match = re.match(r"^- (\S+)(.*);$", body)
            if not match:
                raise ValueError(f"{path}: unreadable net statement: {body[:80]}")
            name, rest = match.groups()
            head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", rest, maxsplit=1)[0]
            pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            use = re.search(r"\+\s*USE\s+(\w+)", rest)
            wiring = rest[len(head):]
            wiring = re.sub(r"\+\s*USE\s+\w+", "", wiring)
            pieces = {" ".join(piece.split()) for piece in PIECE.split(wiring) if piece.strip()}
            wires, others = [], set()
            for piece in pieces:
                piece_wires, piece_others = primitives(piece)
                wires.extend(piece_wires)
                others |= piece_others
            nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "pieces": pieces, "wires": wires, "others": others}
    if not nets or not masters:
        raise ValueError(f"{path}: no nets or no components read")
    return masters, nets


def kind(net, masters):
    if net["use"] != "CLOCK":
        return "signal"
    for instance, pin in net["pins"]:
        master = masters.get(instance, "")
        if pin == "CLK" and not master.startswith("ICG"):
            return "clock leaf"
    return "clock trunk"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the grade's final DEF")
    parser.add_argument("after", help="revision B final DEF")
    parser.add_argument("--list", help="file for the changed nets, one a line")
    arguments = parser.parse_args()
    try:
        masters_before, before = read_nets(arguments.before)
        masters_after, after = read_nets(arguments.after)
    except (OSError, ValueError) as error:
        print(f"rerouted: FAIL, {error}")
        return 1

    counts = {}
    changed = []
    for name, net in sorted(before.items()):
        new = after.get(name)
        if new is None:
            print(f"rerouted: FAIL, grade net {name} is gone")
            return 1
        net_kind = kind(net, masters_before)
        gained = {pin for pin in new["pins"] - net["pins"] if pin[0].startswith("spare_")}
        if new["pins"] - net["pins"] - gained or net["pins"] - new["pins"]:
            print(f"rerouted: FAIL, grade net {name} changed pins other than by gaining spares")
            return 1
        if new["pieces"] == net["pieces"]:
            state = "unchanged"
        elif covered(net["wires"], net["others"], new["wires"], new["others"]):
            state = "kept, with a branch" if gained else "kept, with added pieces"
        else:
            lost = len(net["pieces"] - new["pieces"])
            state = "rerouted"
            changed.append(f"{name},{net_kind},{'gained a spare' if gained else 'no new pin'},{lost} of {len(net['pieces'])} pieces changed")
        if gained and state == "rerouted":
            state = "rerouted, with a spare"
        counts[(net_kind, state)] = counts.get((net_kind, state), 0) + 1

    for (net_kind, state), count in sorted(counts.items()):
        print(f"rerouted: {net_kind:12s} {state:24s} {count}")
    total = sum(count for (_, state), count in counts.items() if state.startswith("rerouted"))
    print(f"rerouted: {total} of {len(before)} grade nets have wire pieces changed")
    if arguments.list:
        with open(arguments.list, "w") as file:
            file.write("net,kind,spare,pieces\n")
            file.write("".join(line + "\n" for line in changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
