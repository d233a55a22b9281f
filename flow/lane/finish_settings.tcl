# Lane settings after placement

# Clock tree
# The macros' clock pins are tapped ahead of the wrapper flops that drive their inputs, so that
# the macros' 55 ps derated hold is met by skew and not by buffers. The lead is held at the fast
# corner, where hold binds. The macros sit at the lane's top edge, 140 um of wire from the tree's
# root, so 55 ps is the most that a branch from the root reaches there; it is about 70 ps at SS.
# The tree's wires are estimated on M5.
set lane_clock_layer M5
set lane_clock_root_buffer BUFx12_ASAP7_75t_L
set lane_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set lane_clock_cluster_size 20
set lane_clock_cluster_diameter 40
set lane_macro_clock_lead 55
set lane_macro_clock_tolerance 12
set lane_macro_clock_buffer BUFx4_ASAP7_75t_L
set lane_macro_branch_buffer BUFx8_ASAP7_75t_L

# Clock leaves are held to 70 ps at SS, which leaves room below the 60 ps limit at TT.
set lane_clock_leaf_slew 70
# A clock leaf's registers span at most 60 um of half perimeter, 1.5 times the cluster diameter.
set lane_clock_leaf_span 60
# A leaf buffer stands at most 30 um from its registers' centre, less than half the span.
set lane_clock_leaf_reach 30

# Repair after the tree
# Setup is repaired 15 ps past zero to cover the difference between the estimates and sign-off's
# extraction, which failed decoder paths by 11 ps.
set lane_setup_margin 15
set lane_hold_margin 12

# Global routing
# M2 and M3 carry the cells' pin access, so they keep more room than the upper layers.
set lane_route_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.2}

# Detailed routing
set lane_route_iterations 64
