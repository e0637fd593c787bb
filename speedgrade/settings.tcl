# Layout settings of rxe_1g5, read over those of rxe: the 1.0 outline, core, macros and straps, and 1.0's pins

set threads 8

# pins
# The speed grade is a drop-in for 1.0 in the chip's floorplan, so every pin takes the place, layer and size that the
# released 1.0 abstract gives it.
set pin_places_lef release/rxe_1.0.lef
