# Sign-off configuration of the level rxe_1g5b: revision B of the speed grade, the grade with groups of spare cells
# placed and tied in its free sites by an ECO on its routed database. The macro keeps the name rxe_1g5.
include = "signoff/rxe_1g5b.limits.toml"
design = "speedgrade/design.json"
patience = 3

[files]
synth = "build/rxe_1g5/synth/rxe_1g5.v"
def = "build/rxe_1g5b/final/rxe_1g5.def"
gds = "build/rxe_1g5b/final/rxe_1g5.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/rxe_1g5_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "asynchronous reset ports, synchronised for assertion and release in each domain they reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.cmd_ack", "u_regs.core_ready"]
reason = "the command handshake's request and acknowledge levels and the core side's ready level, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cmd_op", "u_ahb.cmd_index", "u_ahb.g_wdata[*].value"]
reason = "command payload, held by the fabric side from before the request rises until the acknowledge is seen, and read by the core side only after its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_rdata", "u_regs.cmd_error"]
reason = "command response, held by the core side from before the acknowledge rises until the next command, and read by the fabric side only after its synchronised acknowledge"

# Nothing of the grade moves, changes or goes: its netlist, placement, clock tree, pins and outline stay as the
# grade's layout built from this checkout has them. The comparison
# names every change by the spare cell that makes it: the spares themselves, their tie-low nets, and the sink that
# each spare flop's clock pin adds to a leaf net of the tree. So "spare_*" covers all three, and a leaf net's name
# listed here would match no change.
[frozen]
start = "build/rxe_1g5/final/rxe_1g5.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "revision B adds groups of spare cells to the grade, tied and with their flops clocked from the nearest leaf of the tree, for metal-only fixes after first silicon; it moves, resizes and removes nothing of the grade"

[[allow]]
what = "constant_output"
names = ["dma_addr[0]", "dma_addr[1]", "dma_addr[2]", "dma_addr[3]"]
reason = "placement beats are aligned to 16 bytes, so the interface specification fixes the address's low four bits at zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone, and treats NONSEQ and SEQ alike"

# The spare stage's own targets: nothing of the grade moves, changes or goes, and only the spares are added.
# Sign-off's count leaves out the 78 tie-high cells, whose one pin is left open, so the 1,058 spares count as 980.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 980
max = 980
