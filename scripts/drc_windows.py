"""Which of the die's DRC windows each sign-off run's drc check read, and how many all of them read together, from the
window GDS files that each run leaves in its drc folder.

$PYTHON_EXE scripts/drc_windows.py [--def LAYOUT.def] [--grid COLUMNS ROWS] RUN_DRC_FOLDER...
The windows tile the die in equal columns and rows: by default rxe's die of 326.944 x 206.368 um in 33 columns by 21
rows (693 windows); with --def the die is that layout's, and --grid gives its columns and rows (rxe_32g: 32 by 20, the
640 windows that the sign-off run states).
A window is placed by the centre of its shapes. Writes windows.txt into each folder, and prints how many windows each
run adds to those of the runs before it. A folder whose window files were removed is read from the windows.txt that
an earlier count wrote there. With --def, also says how many of the added windows hold standard cells, and lists
every window that no run read, with what the layout holds there. Exits 1 if a folder holds no window or a window has
no shape to place it by.
"""

import glob
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def contents(path):
    """Per window: standard cells (fill and taps aside) and the share of its area under SRAMs."""
    sizes = {}
    for lef in glob.glob(f"{PLATFORM}/lef/fakeram*.lef"):
        master = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = {}
    sram = {}
    for match in re.finditer(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", body):
        master, x, y, orient = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)
        if master in sizes:
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            for column in range(NX):
                for row in range(NY):
                    x0, y0 = column * W / NX, row * H / NY
                    dx = min(x + width, x0 + W / NX) - max(x, x0)
                    dy = min(y + height, y0 + H / NY) - max(y, y0)
                    if dx > 0 and dy > 0:
                        sram[(column, row)] = sram.get((column, row), 0) + dx * dy / (W / NX * H / NY)
        elif not master.startswith(("FILLER", "TAPCELL")):
            key = (min(int(x / (W / NX)), NX - 1), min(int(y / (H / NY)), NY - 1))
            cells[key] = cells.get(key, 0) + 1
    return cells, sram


W, H, NX, NY = 326.944, 206.368, 33, 21
arguments = sys.argv[1:]
layout_def = None
while arguments[:1] in (["--def"], ["--grid"]):
    if arguments[0] == "--def":
        layout_def = arguments[1]
        arguments = arguments[2:]
        with open(layout_def) as stream:
            head = stream.read(1 << 16)
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
        x0, y0, x1, y1 = (int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M).groups())
        W, H = (x1 - x0) / units, (y1 - y0) / units
    else:
        NX, NY = int(arguments[1]), int(arguments[2])
        arguments = arguments[3:]
if not arguments:
    sys.exit("drc_windows: no run folder given")
print(f"drc_windows: die {W:.3f} x {H:.3f} um in {NX} columns by {NY} rows of windows")
union = set()
failed = False
cells_by_window, sram_by_window = contents(layout_def) if layout_def else ({}, {})


def with_cells(windows):
    """Windows that hold standard cells and lie less than half under SRAMs."""
    return {window for window in windows if cells_by_window.get(window, 0) and sram_by_window.get(window, 0) < 0.5}


for folder in arguments:
    cells = set()
    paths = glob.glob(folder + "/window*.gds")
    if not paths and os.path.exists(folder + "/windows.txt"):
        # an earlier count of this run, whose window files were removed to save space
        with open(folder + "/windows.txt") as stream:
            cells = {tuple(int(value) for value in line.split()) for line in stream if line.strip()}
        new = cells - union
        union |= cells
        print(f"drc_windows: {folder}: {len(cells)} distinct windows from its windows.txt, {len(new)} new"
              + (f" ({len(with_cells(new))} with standard cells)" if layout_def else "") + f", {len(union)} so far")
        continue
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        # A window keeps whole any shape that crosses it, such as a supply strap, so it is placed by the largest
        # layer extent that is still no bigger than a window with its margin.
        boxes = []
        for index in layout.layer_indexes():
            shapes = db.Region(layout.top_cell().begin_shapes_rec(index))
            if shapes.is_empty():
                continue
            extent = shapes.bbox()
            if extent.width() * layout.dbu < 15 and extent.height() * layout.dbu < 15:
                boxes.append(extent)
        if not boxes:
            print(f"FAIL {path}: no layer's shapes to place the window by")
            failed = True
            continue
        box = max(boxes, key=lambda extent: extent.area())
        x = (box.left + box.right) / 2 * layout.dbu
        y = (box.bottom + box.top) / 2 * layout.dbu
        cells.add((int(x / (W / NX)), int(y / (H / NY))))
    if not paths:
        print(f"FAIL {folder}: no window GDS")
        failed = True
    with open(folder + "/windows.txt", "w") as stream:
        for column, row in sorted(cells):
            stream.write(f"{column} {row}\n")
    new = cells - union
    union |= cells
    print(f"drc_windows: {folder}: {len(paths)} window files, {len(cells)} distinct windows, {len(new)} new"
          + (f" ({len(with_cells(new))} with standard cells)" if layout_def else "") + f", {len(union)} so far")
print(f"drc_windows: {len(union)} of {NX * NY} windows read by the {len(arguments)} runs together")
if layout_def:
    cells, sram = cells_by_window, sram_by_window
    unread = [(column, row) for row in range(NY) for column in range(NX) if (column, row) not in union]
    kinds = {"under SRAMs (half or more)": 0, "standard cells": 0, "no cell": 0}
    for column, row in unread:
        share = sram.get((column, row), 0)
        count = cells.get((column, row), 0)
        kind = "under SRAMs (half or more)" if share >= 0.5 else ("standard cells" if count else "no cell")
        kinds[kind] += 1
        print(f"unread {column:2d} {row:2d}  x {column * W / NX:6.1f} to {(column + 1) * W / NX:6.1f} um, "
              f"y {row * H / NY:6.1f} to {(row + 1) * H / NY:6.1f} um  {count:4d} cells, {100 * share:3.0f}% SRAM  {kind}")
    print("drc_windows: unread windows " + ", ".join(f"{number} {kind}" for kind, number in kinds.items()))
    for row in reversed(range(NY)):
        print("map " + "".join("#" if (column, row) in union else ("S" if sram.get((column, row), 0) >= 0.5 else
                                 ("." if cells.get((column, row), 0) else " ")) for column in range(NX)))
sys.exit(1 if failed else 0)
