# FLOORPLAN
set core_utilization 0.60
set core_aspect 1.3
set core_margin 2.16
set macro_halo 2.0
set channel_width 10.0
set west_share 0.175
set east_share 0.125
set tap_distance 25

# PINS
set pin_layer_sides M4
set pin_layer_south M5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 8
set ring_chain 7

# PLACEMENT
set place_density 0.60
