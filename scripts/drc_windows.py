"""Which of the die's 693 DRC windows (33 columns by 21 rows) each sign-off run's drc check read, and how many all of
them read together, from the window GDS files that each run leaves in its drc folder.

$PYTHON_EXE scripts/drc_windows.py RUN_DRC_FOLDER...
A window is placed by the centre of its shapes. Writes windows.txt into each folder. Exits 1 if a folder holds no
window or a window has no shape to place it by.
"""

import glob
import sys

import klayout.db as db

W, H, NX, NY = 326.944, 206.368, 33, 21
union = set()
failed = False
for folder in sys.argv[1:]:
    cells = set()
    paths = glob.glob(folder + "/window*.gds")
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
    union |= cells
    print(f"drc_windows: {folder}: {len(paths)} window files, {len(cells)} distinct windows")
print(f"drc_windows: {len(union)} of {NX * NY} windows read by the {len(sys.argv) - 1} runs together")
sys.exit(1 if failed else 0)
