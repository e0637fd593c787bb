"""GDS of a routed layout: the DEF with the kit's cell layouts, merged by KLayout.

DEF=... GDS=... klayout -zz -r flow/gds.py
The SRAMs have no layout in the kit, so they keep their LEF abstract.
"""

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
config.lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
config.lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeram7_256x256")]
config.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cells()[0]
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    print(f"gds: cells without shapes: {', '.join(sorted(empty)[:10])}")
layout.write(os.environ["GDS"])
print(f"gds: {top.name} written with {layout.cells()} cells")
