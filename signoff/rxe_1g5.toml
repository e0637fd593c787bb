# Sign-off configuration of the level rxe_1g5: the 64GFC block's 1.5 GHz speed grade, 1.1's function laid out anew in
# the 1.0 outline with 1.0's pins
include = "signoff/rxe_1g5.limits.toml"
design = "speedgrade/design.json"
patience = 3

[files]
synth = "build/rxe_1g5/synth/rxe_1g5.v"
def = "build/rxe_1g5/final/rxe_1g5.def"
gds = "build/rxe_1g5/final/rxe_1g5.gds"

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

# The chip places the grade where it placed 1.0: ports, pins, their order and the outline stay as 1.0's layout has
# them, rebuilt from this checkout (make rxe_1g5-frozen-start writes that DEF under the grade's design name, which is
# all that differs). The placement is new.
[frozen]
start = "build/rxe_1g5/frozen/rxe_1.0.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is a drop-in for 1.0 and 1.1 in the chip's floorplan, whose outline, pins and LEF the chip has placed"

[[allow]]
what = "constant_output"
names = ["dma_addr[0]", "dma_addr[1]", "dma_addr[2]", "dma_addr[3]"]
reason = "placement beats are aligned to 16 bytes, so the interface specification fixes the address's low four bits at zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone, and treats NONSEQ and SEQ alike"
