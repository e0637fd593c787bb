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
