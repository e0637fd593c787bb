# Layout settings of rxe_1g5, read over those of rxe: the 1.0 outline, core, macros and straps, and 1.0's pins

set threads 8

# pins
# The speed grade is a drop-in for 1.0 in the chip's floorplan, so every pin takes the place, layer and size that the
# released 1.0 abstract gives it.
set pin_places_lef release/rxe_1.0.lef


# ECO
# The first layout at 666.7 ps met hold and missed setup at the flow's final SS timing by 2.1 ps on one path of the
# engines' second round stage (sign-off +6.4 ps), and the ECO round's repair left it. Its cells go to SLVT on the
# routed database, as on every path under 5 ps (plan, Speed grade rxe_1g5, closure).
set eco_vt_swap_margin 5
# The tree of the first layout reaches the link edge's port registers 9.2 ps earlier on average than 1.0's (limit
# 10 ps), and a BUFx4 in it slewing 62 ps left 13 link boundary registers 34.5 ps after the mean arrival (sign-off's
# port skew limit, 5% of the period, is 33.3 ps). The round gives that buffer, and any other tree buffer over 50 ps,
# the largest tree buffer (runs/23_rxe_1g5_closure.rst). That layout also took a root buffer of BUFx8 for BUFx16f,
# which delays every register alike by about 4 ps; the trees since arrive late, so the root keeps its BUFx16f.
set eco_clock_slew_limit 50
# With the fix's start spacing and drain, the tree gave the east edge's port registers a mean arrival 16.1 ps after
# 1.0's (limit 10 ps). 215 of those 306 registers sit behind the DMA writer's output gate, which a BUFx6f of its own
# fed at 15.1 ps (runs/30_chains.rst). The round takes that buffer out where the tree feeds the gate alone. The same
# holds for the AHB-Lite slave's read and write-data gates, behind which sit 288 of the north edge's 316 port
# registers: with the box below, fab_clk reached them 12.6 ps after 1.0's on average (runs/33_one_word_hold.rst).
set eco_clock_gate_feeds {
    u_place.u_dma.u_main_gate.u_cell
    u_ahb.u_read_gate.u_cell
    u_ahb.g_wdata\[0\].u_gate.u_cell u_ahb.g_wdata\[1\].u_gate.u_cell u_ahb.g_wdata\[2\].u_gate.u_cell
    u_ahb.g_wdata\[3\].u_gate.u_cell u_ahb.g_wdata\[4\].u_gate.u_cell u_ahb.g_wdata\[5\].u_gate.u_cell
    u_ahb.g_wdata\[6\].u_gate.u_cell u_ahb.g_wdata\[7\].u_gate.u_cell
}

# placement
# With the one-word hold in the intake, the AHB-Lite slave spread towards the die's middle (its registers' centroid
# 23 um lower than in 1.0, fab_clk's tree 1,820 um of wire against 1.1's 1,003), and the port registers of the west,
# east and north edges came 19.7, 24.5 and 25.3 ps after 1.0's. A box under the AHB pins holds the slave, whose
# registers are most of fab_clk's sinks, near them (runs/33_one_word_hold.rst).
set register_port_box {150.0 150.0 196.0 204.0}
