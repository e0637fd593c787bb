# Layout settings of rxe, by stage

set threads 8
set site asap7sc7p5t
set top_signal_layer M7

# views
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {L R SL}
set macro_masters {fakeram_256x128 fakeram7_256x256}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# floorplan
# Die and core, fixed at the RTL freeze (plan, Floorplan): the cells and macros of that synthesis fill 60% of the
# core at placement start, 1.6:1. Each side of the die is 0.032 um past a multiple of 0.256 um, so the reserved M6
# and M7 tracks fall on the same tracks in every legal orientation (integration notes, Placement).
set die_size {326.944 206.368}
set core_box {2.160 2.160 324.702 204.120}
set utilisation 0.60
set utilisation_band {0.56 0.64}
set aspect 1.6
set row_height 0.27
set site_width 0.054
set pin_track_offset 0.012
set pin_track_pitch 0.048
set macro_channel 5.0
set context_groups {tweak {tweak} residual {resid} record {record}}
set key_roles {tweak {tweak_key} data {data_key}}
set macro_halo 1.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set padding_sites 1
set padding_pins 5

# reserved tracks, every fourth from the die origin, for the chip's own routing
set reserved_every 4
set reserved_layers {M6 M7}
set reserved_offset 0.016
set reserved_pitch 0.064
set reserved_width 0.016

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_offset 2.0
set reset_pin_offset 6.0

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.12
set m8_line_width 0.128
set m8_lines 4
set m8_strap_pitch 10.24
set m9_strap_width 1.6
set m9_strap_pitch 10.24

# scan
set scan_chains 16
set fabric_chains {15}

# placement
set place_density 0.68
set routing_layers M2-M7
set clock_routing_layers M4-M7
set setup_margin 0

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_sram_buffer BUFx12f_ASAP7_75t_SL
set clock_sram_taps 4
set clock_wire_layer M5
set clock_trunk_layers M6-M7
set clock_trunk_low_run 10.0
set clock_max_skew 40
set hold_margin 20
set slew_margin 10

# routing
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
set eco_hold_margin 15
