#!/usr/bin/env python3
"""Compares two Liberty timing models of the block, arc by arc, at the middle of each table."""

import argparse
import bisect
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
TIME_SCALE = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1000.0}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    words = tokens(path)
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(words):
        word = words[position]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else None
        if following == ":":
            end = position + 2
            while end < len(words) and words[end] not in (";", "}"):
                if end > position + 2 and end + 1 < len(words) and words[end + 1] in (":", "("):
                    break
                end += 1
            stack[-1].attributes.setdefault(word, []).append(" ".join(unquote(item) for item in words[position + 2:end]))
            position = end
        elif following == "(":
            end = position + 2
            arguments = []
            while end < len(words) and words[end] != ")":
                if words[end] != ",":
                    arguments.append(unquote(words[end]))
                end += 1
            if end >= len(words):
                raise LibertyError(f"{path}: the file ends inside {word}(")
            end += 1
            if end < len(words) and words[end] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
            position = end
        else:
            raise LibertyError(f"{path}: unexpected {word!r}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: the file ends inside {stack[-1].kind}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


class Model:
    def __init__(self, path):
        self.path = path
        library = parse(path)
        time_unit = library.value("time_unit", "1ns")
        if time_unit not in TIME_SCALE:
            raise LibertyError(f"{path}: time unit {time_unit}")
        self.time = TIME_SCALE[time_unit]
        load = library.value("capacitive_load_unit", ["1", "pf"])
        self.capacitance = float(load[0]) * CAPACITANCE_SCALE[load[1].lower()]
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.value(f"variable_{n}") for n in (1, 2, 3)]
            indexes = [template.value(f"index_{n}") for n in (1, 2, 3)]
            self.templates[template.arguments[0]] = [(variable, numbers(index[0]) if index else None)
                                                     for variable, index in zip(variables, indexes) if variable]
        cells = library.children("cell")
        if not cells:
            raise LibertyError(f"{path}: no cell")
        self.pins = {}
        self.arcs = {}
        for cell in cells:
            prefix = f"{cell.arguments[0]}/" if len(cells) > 1 else ""
            for group in cell.groups:
                if group.kind == "pin":
                    self.add_pin(prefix, group)
                elif group.kind == "bus":
                    for pin in group.children("pin"):
                        self.add_pin(prefix, pin)
                    if group.children("timing"):
                        self.add_pin(prefix, group)
        if not self.pins:
            raise LibertyError(f"{path}: no pin")

    def scale(self, variable):
        return self.capacitance if "capacitance" in variable else self.time

    def add_pin(self, prefix, group):
        name = prefix + group.arguments[0]
        capacitances = {key: float(group.value(key)) * self.capacitance for key in CAPACITANCES if group.value(key)}
        self.pins[name] = (group.value("direction"), capacitances)
        for timing in group.children("timing"):
            condition = " ".join(f"{kind} {timing.value(kind)}" for kind in ("when", "sdf_cond") if timing.value(kind))
            key = (name, timing.value("related_pin", ""), timing.value("timing_type", "combinational"),
                   timing.value("timing_sense", ""), condition)
            while key in self.arcs:
                key = key[:4] + (f"{key[4]} again".strip(),)
            tables = {}
            for table in timing.groups:
                if table.kind in TABLES:
                    tables[table.kind] = self.table(table)
            self.arcs[key] = tables

    def table(self, group):
        template = group.arguments[0] if group.arguments else "scalar"
        axes = []
        for n, (variable, index) in enumerate(self.templates.get(template, []), start=1):
            own = group.value(f"index_{n}")
            values = numbers(own[0]) if own else index
            axes.append((variable, [value * self.scale(variable) for value in values]))
        rows = [numbers(row) for row in group.value("values", [])]
        values = [value * self.time for row in rows for value in row]
        expected = 1
        for _, index in axes:
            expected *= len(index)
        if len(values) != expected:
            raise LibertyError(f"{self.path}: a {group.kind} table of {template} has {len(values)} values, not {expected}")
        return axes, values


def interpolate(table, point):
    """the table's value at a point given per variable, linear between and beyond its index values"""
    axes, values = table
    if not axes:
        return values[0]
    weights = []
    for variable, index in axes:
        if len(index) == 1:
            weights.append([(0, 1.0)])
            continue
        place = min(max(bisect.bisect_right(index, point[variable]) - 1, 0), len(index) - 2)
        fraction = (point[variable] - index[place]) / (index[place + 1] - index[place])
        weights.append([(place, 1.0 - fraction), (place + 1, fraction)])
    total = 0.0
    strides = []
    stride = 1
    for _, index in reversed(axes):
        strides.insert(0, stride)
        stride *= len(index)
    combinations = [(0, 1.0)]
    for axis, pairs in enumerate(weights):
        combinations = [(offset + place * strides[axis], weight * share)
                        for offset, weight in combinations for place, share in pairs]
    for offset, weight in combinations:
        total += values[offset] * weight
    return total


def middle(table):
    return {variable: index[(len(index) - 1) // 2] for variable, index in table[0]}


def arc_text(key):
    pin, related, kind, sense, condition = key
    return " ".join(word for word in (pin, "from", related or "-", kind, sense, f"({condition})" if condition else "") if word)


def main():
    parser = argparse.ArgumentParser(description="Liberty timing model comparison")
    parser.add_argument("old", metavar="OLD.lib")
    parser.add_argument("new", metavar="NEW.lib")
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--max-ps", type=float, help="also fail on a larger table difference")
    parser.add_argument("--max-ff", type=float, help="also fail on a larger capacitance difference")
    arguments = parser.parse_args()

    try:
        old = Model(arguments.old)
        new = Model(arguments.new)
    except (OSError, LibertyError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"liberty_compare: FAIL, {error}")
        return 1

    problems = []
    for pin in sorted(set(old.pins) | set(new.pins)):
        if pin not in new.pins or pin not in old.pins:
            problems.append(f"pin {pin} only in {'OLD' if pin in old.pins else 'NEW'}")
        elif old.pins[pin][0] != new.pins[pin][0]:
            problems.append(f"pin {pin} direction {old.pins[pin][0]} in OLD, {new.pins[pin][0]} in NEW")
    for key in sorted(set(old.arcs) | set(new.arcs)):
        if key not in new.arcs or key not in old.arcs:
            problems.append(f"arc {arc_text(key)} only in {'OLD' if key in old.arcs else 'NEW'}")
        elif set(old.arcs[key]) != set(new.arcs[key]):
            problems.append(f"arc {arc_text(key)} tables {sorted(old.arcs[key])} in OLD, {sorted(new.arcs[key])} in NEW")

    # Each table is read at the middle of the old table's index, and the new table is interpolated there,
    # so models with different table indexes still compare at one operating point.
    timing = []
    for key in sorted(set(old.arcs) & set(new.arcs)):
        for kind in sorted(set(old.arcs[key]) & set(new.arcs[key])):
            before, after = old.arcs[key][kind], new.arcs[key][kind]
            point = middle(before)
            if {variable for variable, _ in after[0]} != set(point):
                problems.append(f"arc {arc_text(key)} {kind} has other table variables in NEW")
                continue
            old_value, new_value = interpolate(before, point), interpolate(after, point)
            timing.append((new_value - old_value, arc_text(key), kind, old_value, new_value))
    loads = []
    for pin in sorted(set(old.pins) & set(new.pins)):
        for key in CAPACITANCES:
            old_value, new_value = old.pins[pin][1].get(key), new.pins[pin][1].get(key)
            if old_value is None and new_value is None:
                continue
            if old_value is None or new_value is None:
                problems.append(f"pin {pin} {key} only in {'OLD' if new_value is None else 'NEW'}")
                continue
            loads.append((new_value - old_value, pin, key, old_value, new_value))

    timing.sort(key=lambda row: -abs(row[0]))
    loads.sort(key=lambda row: -abs(row[0]))
    print(f"{'Arc':<60} {'Table':<16} {'OLD ps':>10} {'NEW ps':>10} {'NEW-OLD':>9}")
    for difference, arc, kind, old_value, new_value in timing[:arguments.rows]:
        print(f"{arc:<60} {kind:<16} {old_value:>10.2f} {new_value:>10.2f} {difference:>9.2f}")
    print()
    print(f"{'Pin':<60} {'Capacitance':<16} {'OLD fF':>10} {'NEW fF':>10} {'NEW-OLD':>9}")
    for difference, pin, key, old_value, new_value in loads[:arguments.rows]:
        print(f"{pin:<60} {key:<16} {old_value:>10.4f} {new_value:>10.4f} {difference:>9.4f}")
    print()

    largest_time = abs(timing[0][0]) if timing else 0.0
    largest_load = abs(loads[0][0]) if loads else 0.0
    if arguments.max_ps is not None and largest_time > arguments.max_ps:
        problems.append(f"a table differs by {largest_time:.2f} ps, more than {arguments.max_ps} ps")
    if arguments.max_ff is not None and largest_load > arguments.max_ff:
        problems.append(f"a capacitance differs by {largest_load:.4f} fF, more than {arguments.max_ff} fF")
    for problem in problems:
        print(f"FAIL {problem}")
    summary = (f"{len(set(old.arcs) & set(new.arcs))} arcs and {len(set(old.pins) & set(new.pins))} pins in both, "
               f"largest difference {largest_time:.2f} ps and {largest_load:.4f} fF")
    if problems:
        print(f"liberty_compare: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}; {summary}")
        return 1
    print(f"liberty_compare: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
