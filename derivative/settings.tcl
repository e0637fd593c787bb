# Layout settings of rxe_32g, read over those of rxe

set threads 7

# floorplan
# Die and core from the first synthesis of rxe_32g by the rules of rxe (plan, Derivative rxe_32g): 60% at placement
# start with macros and taps counted, 1.6:1, whole sites and rows, macro pins on the M4 tracks, and each die side
# 0.032 um past a multiple of 0.256 um.
set die_size {313.632 197.664}
set core_box {2.160 2.160 311.472 195.480}

# placement
# the context banks' read and control registers, their bank muxes and the link boundary registers, held in the band
set band_cells {{^u_intake\.u_context\.g_bank\\?\[\d+\\?\]\.u_bank\.} {^u_intake\.boundary_}}
set band_read_registers {u_bank\.(record|tweak|residual)_q}
set band_mux_levels 0
set place_regions derivative/band_region.tcl
