# Layout settings of rxe_eco1, read over those of rxe: 1.0's pins

# pins
# 1.1 is a drop-in for 1.0 in the chip's floorplan, so every pin takes the place, layer and size that the released
# 1.0 abstract gives it.
set pin_places_lef release/rxe_1.0.lef
