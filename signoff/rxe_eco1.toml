# Sign-off configuration of the level rxe_eco1: 1.0 with ECO 1 and the fix, laid out anew in the 1.0 outline
include = "signoff/rxe.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/rxe_eco1/synth/rxe.v"
def = "build/rxe_eco1/final/rxe.def"
gds = "build/rxe_eco1/final/rxe.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/rxe_func.sdc"]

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

# The 1.0 LEF as released, which the chip has placed and 1.1 shares, against the one rebuilt from this checkout
[[rebuilt]]
committed = "release/rxe_1.0.lef"
built = "build/rxe/release/rxe.lef"

[[allow]]
what = "constant_output"
names = ["dma_addr[0]", "dma_addr[1]", "dma_addr[2]", "dma_addr[3]"]
reason = "placement beats are aligned to 16 bytes, so the interface specification fixes the address's low four bits at zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone, and treats NONSEQ and SEQ alike"

# The chip places 1.1 where it placed 1.0: ports, pins, their order and the outline stay as the 1.0 layout rebuilt
# from this checkout has them. The placement is new.
[frozen]
start = "build/rxe/final/rxe.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "1.1 is a drop-in for 1.0 in the chip's floorplan, whose outline, pins and LEF the chip has placed"

# faults of the error counters and the register port, each caught by the registers run
[[fault]]
patch = "eco/faults/counts_offered.patch"
fails = "bench:run/test=registers,seed=11"

[[fault]]
patch = "eco/faults/any_error_counts_twice.patch"
fails = "bench:run/test=registers,seed=11"

[[fault]]
patch = "eco/faults/counters_kept_by_core_reset.patch"
fails = "bench:run/test=registers,seed=11"

[[fault]]
patch = "eco/faults/escape_counts.patch"
fails = "bench:run/test=registers,seed=11"

[[fault]]
patch = "eco/faults/disabled_check_counts.patch"
fails = "bench:run/test=registers,seed=11"

[[fault]]
patch = "eco/faults/command_data_ignores_core_reset.patch"
fails = "bench:run/test=registers,seed=11"

[[fault]]
patch = "eco/faults/rdata_live.patch"
fails = "bench:run/test=registers,seed=11"
