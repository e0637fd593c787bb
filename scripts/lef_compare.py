#!/usr/bin/env python3
"""Compares the outline and pins of two LEF abstracts of the block; obstructions are left out."""

import argparse
import re
import sys


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.position = 0
        self.scale = 1000

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: the file ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def statement(self):
        """the words up to the next semicolon"""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def units(self, value):
        try:
            return round(float(value) * self.scale)
        except ValueError:
            raise LefError(f"{self.path}: {value!r} is not a number") from None

    def skip_block(self):
        while self.next() != "END":
            self.statement_rest()

    def statement_rest(self):
        while self.next() != ";":
            pass


def read_port(reader):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return tuple(sorted(shapes))
        words = reader.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON", "PATH"):
            while words and not re.match(r"^-?[\d.]+$", words[0]):
                words = words[2:] if words[0] == "MASK" else words[1:]
            shapes.append((layer, word, tuple(reader.units(value) for value in words)))
        elif word == "VIA":
            shapes.append((words[-1], "VIA", tuple(reader.units(value) for value in words[-3:-1])))


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                raise LefError(f"{reader.path}: PIN {name} ends as {end}")
            pin["ports"] = sorted(pin["ports"])
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(reader))
            continue
        words = reader.statement()
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(words)


def read_macro(reader, name):
    macro = {"CLASS": None, "SIZE": None, "ORIGIN": None, "SYMMETRY": None, "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                raise LefError(f"{reader.path}: MACRO {name} ends as {end}")
            return macro
        if word == "PIN":
            pin_name = reader.next()
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            reader.skip_block()
        else:
            words = reader.statement()
            if word == "SIZE":
                macro["SIZE"] = (reader.units(words[0]), reader.units(words[2]))
            elif word == "ORIGIN":
                macro["ORIGIN"] = (reader.units(words[0]), reader.units(words[1]))
            elif word in ("CLASS", "SYMMETRY"):
                macro[word] = " ".join(sorted(words) if word == "SYMMETRY" else words)


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while reader.peek() is not None:
        word = reader.next()
        if word == "UNITS":
            while True:
                unit = reader.next()
                if unit == "END":
                    reader.next()
                    break
                words = reader.statement()
                if unit == "DATABASE" and words[0] == "MICRONS":
                    reader.scale = int(float(words[1]))
        elif word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word == "END":
            reader.next()
        elif word == "PROPERTYDEFINITIONS":
            while not (reader.next() == "END" and reader.peek() == "PROPERTYDEFINITIONS"):
                pass
            reader.next()
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SPACING"):
            raise LefError(f"{path}: {word} belongs in a technology LEF, not in the block's abstract")
        else:
            reader.statement_rest()
    if not macros:
        raise LefError(f"{path}: no MACRO")
    for name, macro in macros.items():
        if not macro["pins"]:
            raise LefError(f"{path}: MACRO {name} has no PIN")
    return macros, reader.scale


def shape_text(shape, scale):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(f'{value / scale:g}' for value in values)}"


def compare(first, second, scale):
    differences = []
    for name in sorted(set(first) | set(second)):
        if name not in second or name not in first:
            differences.append(f"MACRO {name} only in {'A' if name in first else 'B'}")
            continue
        a, b = first[name], second[name]
        for key in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY"):
            if a[key] != b[key]:
                texts = [" ".join(f"{value / scale:g}" for value in side[key]) if key in ("SIZE", "ORIGIN") and side[key]
                         else side[key] for side in (a, b)]
                differences.append(f"{name} {key}: A {texts[0]}, B {texts[1]}")
        for pin in sorted(set(a["pins"]) | set(b["pins"])):
            if pin not in a["pins"] or pin not in b["pins"]:
                differences.append(f"{name} PIN {pin} only in {'A' if pin in a['pins'] else 'B'}")
                continue
            pin_a, pin_b = a["pins"][pin], b["pins"][pin]
            for key in ("DIRECTION", "USE"):
                if pin_a[key] != pin_b[key]:
                    differences.append(f"{name} PIN {pin} {key}: A {pin_a[key]}, B {pin_b[key]}")
            if pin_a["ports"] != pin_b["ports"]:
                shapes_a = [shape for port in pin_a["ports"] for shape in port]
                shapes_b = [shape for port in pin_b["ports"] for shape in port]
                only_a = sorted(set(shapes_a) - set(shapes_b))
                only_b = sorted(set(shapes_b) - set(shapes_a))
                line = f"{name} PIN {pin} PORT shapes differ ({len(pin_a['ports'])} and {len(pin_b['ports'])} ports)"
                for side, shapes in (("A", only_a), ("B", only_b)):
                    if shapes:
                        listed = "; ".join(shape_text(shape, scale) for shape in shapes[:3])
                        more = f" and {len(shapes) - 3} more" if len(shapes) > 3 else ""
                        line += f", only in {side}: {listed}{more}"
                differences.append(line)
    return differences


def main():
    parser = argparse.ArgumentParser(description="LEF outline and pin comparison")
    parser.add_argument("first", metavar="A.lef")
    parser.add_argument("second", metavar="B.lef")
    parser.add_argument("--rename", nargs=2, metavar=("A_NAME", "B_NAME"),
                        help="compare A's macro A_NAME with B's macro B_NAME, as for a level that only renames a block")
    arguments = parser.parse_args()

    try:
        first, first_scale = read_lef(arguments.first)
        second, second_scale = read_lef(arguments.second)
    except (OSError, LefError, IndexError) as error:
        print(f"lef_compare: FAIL, {error}")
        return 1

    if arguments.rename:
        old, new = arguments.rename
        if old not in first:
            print(f"lef_compare: FAIL, no MACRO {old} in A")
            return 1
        first[new] = first.pop(old)

    # Coordinates are compared in database units, so both files must use the same grid.
    if first_scale != second_scale:
        print(f"lef_compare: FAIL, DATABASE MICRONS {first_scale} in A and {second_scale} in B")
        return 1

    differences = compare(first, second, first_scale)
    for line in differences:
        print(line)
    if differences:
        print(f"lef_compare: FAIL, {len(differences)} differences")
        return 1
    pins = sum(len(macro["pins"]) for macro in first.values())
    renamed = f", {arguments.rename[0]} named {arguments.rename[1]}" if arguments.rename else ""
    print(f"lef_compare: {pins} pins and the outline equal{renamed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
