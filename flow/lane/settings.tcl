# Lane flow settings

# Libraries
# Every stage may use all three flavours, so that repair can swap a cell's threshold voltage.
set lane_flavours {LVT RVT SLVT}
set lane_macros {fakeram_256x128 fakeram7_64x256}
set lane_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Floorplan
# The outline is 1.5 times as tall as wide, less 2 um, so that eight lanes and the hub fill the
# die's 2:1 L with their channels.
set lane_utilisation 0.54
set lane_height_ratio 1.5
set lane_height_offset -2.0
set lane_core_margin 1.08

# Macros
# Each macro input gets room for five hold buffers in a strip beside its pins, which the buffers
# fill to 70%. The channel in front of the first two counter banks takes 40% of the width that
# the banks leave, and the mixer channel the rest.
set lane_macro_halo 1.08
set lane_hold_buffers 5
set lane_hold_buffer_cell BUFx2_ASAP7_75t_R
set lane_hold_strip_fill 0.7
set lane_counter_channel_share 0.4
set lane_weight_bank_gap 1.08

# Pins
set lane_pin_layer M5
set lane_pin_pitch 0.96
set lane_pin_length 0.54

# Taps
set lane_tap_cell TAPCELL_ASAP7_75t_L
set lane_tap_distance 25

# Routing
set lane_min_layer M2
set lane_max_layer M6

# Scan
set lane_scan_chains 4
set lane_scan_balance 0.10
set lane_scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
# SLVT takes at most a quarter of the cells here, which leaves room below the 28% limit for the
# repair of the later stages.
set lane_place_density 0.65
set lane_slvt_budget 0.25
