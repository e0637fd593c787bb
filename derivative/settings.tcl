# Layout settings of rxe_32g, read over those of rxe

set threads 7

# floorplan
# Die and core from the first synthesis of rxe_32g by the rules of rxe (plan, Derivative rxe_32g): 60% at placement
# start with macros and taps counted, 1.6:1, whole sites and rows, macro pins on the M4 tracks, and each die side
# 0.032 um past a multiple of 0.256 um. The die of the first pass, 313.632 x 197.664 um, put the pins of a mirrored
# copy half a pin track (0.024 um) off the chip's tracks on both axes; one reserved step wider and one lower, the
# miss is 0.008 um on each, as in rxe, with the same core and a die area within the outline goal.
set die_size {313.888 197.408}
set core_box {2.160 2.160 311.472 195.480}

# placement
# the context banks' read and control registers and the link boundary registers, reported by the floorplan check
set band_cells {{^u_intake\.u_context\.g_bank\\?\[\d+\\?\]\.u_bank\.(tweak|residual|record)_q} {^u_intake\.boundary_}}

# pins
# 1.2's layout with the fix is a drop-in for release 1.2 in the 32GFC chip's floorplan, so every pin takes the place,
# layer and size that the released 1.2 abstract gives it (the link edge and the DMA and status edge in the order of
# rxe, as 1.2 placed them).
set pin_places_lef release/rxe_32g_1.2.lef

# ECO
# A hold buffer of the ECO round in a macro channel came out 0.8 ps over the 320 ps slew limit at sign-off's
# extraction, so the round repairs slew after hold, with the margin of the clock-tree stage.
set eco_slew_margin $slew_margin
# The round gives the largest tree buffer to every tree buffer that slews over 50 ps at SS. Without it a BUFx6f slews
# 73 ps ahead of the link boundary registers beside the context banks, and two of them lie 40.1 ps after the port
# registers' mean arrival, over sign-off's port skew limit of 37.0 ps (5% of the period); with it the largest is
# 30.6 ps (runs/31_port_skew.rst).
set eco_clock_slew_limit 50
