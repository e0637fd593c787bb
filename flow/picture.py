"""Picture of a placed layout from its DEF, cells coloured by unit, with a key of the colours, drawn with KLayout.

DEF=... IMAGE=... [MARKED=names.txt] klayout -zz -r flow/picture.py

MARKED names cells, one a line, that are drawn in black over the units, such as the cells that an ECO added.
"""

import os
import re

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
LEFS += [f"{PLATFORM}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeram7_256x256")]

# unit, pattern on the instance name, colour
UNITS = [
    ("intake", r"^u_intake", 0x4E79A7),
    ("realigner", r"^u_realign", 0xF28E2B),
    ("engines", r"^u_engines\.g_engine", 0xE15759),
    ("engine array", r"^u_engines", 0x76B7B2),
    ("PI checker", r"^u_pi", 0x59A14F),
    ("writer", r"^u_place", 0xEDC948),
    ("registers", r"^u_regs", 0xB07AA1),
    ("AHB-Lite", r"^u_ahb", 0xFF9DA7),
    ("other", r"", 0x9C9C9C),
]


def lef_sizes():
    sizes = {}
    for path in LEFS:
        master = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master and master not in sizes:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    sizes = lef_sizes()
    with open(os.environ["DEF"]) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    marked = set()
    if os.environ.get("MARKED"):
        with open(os.environ["MARKED"]) as names:
            marked = {line.strip() for line in names if line.strip()}

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rxe")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    marked_layer = layout.layer(103, 0)
    die_layer = layout.layer(101, 0)
    top.shapes(die_layer).insert(pya.DBox(*die))

    for statement in body.split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if not match or match.group(2) not in sizes:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            continue
        if master.startswith(("TAPCELL", "FILLER")):
            continue
        if name in marked:
            top.shapes(marked_layer).insert(box.enlarged(0.5, 0.5))
            continue
        unit = next(unit for unit, pattern, _ in UNITS if re.search(pattern, name.lstrip("\\")))
        top.shapes(layers[unit]).insert(box)

    # colour key east of the die: a square and the unit's name for each unit, then the SRAMs
    text_layer = layout.layer(102, 0)
    key_x = die[2] + 8.0
    step = 14.0
    entries = [(layers[name], name) for name, _, _ in UNITS] + [(macro_layer, "SRAMs")]
    if marked:
        entries.append((marked_layer, "added by ECO"))
    for row, (layer, name) in enumerate(entries):
        y = die[3] - 12.0 - row * step
        top.shapes(layer).insert(pya.DBox(key_x, y, key_x + 8.0, y + 8.0))
        top.shapes(text_layer).insert(pya.DText(name, pya.DTrans(key_x + 12.0, y + 1.0)))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (name, _, colour) in enumerate(UNITS):
        props = pya.LayerPropertiesNode()
        props.source = f"{index + 1}/0"
        props.fill_color = props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for source, solid in (("100/0", True), ("101/0", False)):
        props = pya.LayerPropertiesNode()
        props.source = source
        props.fill_color = 0x505050
        props.frame_color = 0x202020
        props.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), props)
    props = pya.LayerPropertiesNode()
    props.source = "103/0"
    props.fill_color = props.frame_color = 0x000000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    props = pya.LayerPropertiesNode()
    props.source = "102/0"
    props.frame_color = props.fill_color = 0x000000
    view.insert_layer(view.end_layers(), props)
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "8")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    view.max_hier()
    view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 110, die[3] + 2))
    view.save_image(os.environ["IMAGE"], 1500, 820)


main()
