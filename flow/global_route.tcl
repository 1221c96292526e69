# Global route settings

# Routing layers
# Signals stay on M2 to M7, as M8 and M9 carry the supply. Clock trunks go on M5 and M6, where
# the clock tree's estimate put them, and the leaf nets take the signal layers.
set_routing_layers -signal M2-M7 -clock M5-M6

# Capacity reserves by layer
# M2 and M3 keep the platform's 25% for pin access. M4 to M7 carry no cell pins, and over a bank only M6
# runs horizontally. The edges beside the inner banks and across the east end of the band ran short by
# one or two tracks (r15), so the upper layers keep less.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

# Repair margins of this stage
# Setup keeps 5 ps for detailed routing and hold 5 ps for the extracted wires.
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 5
