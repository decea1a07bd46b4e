# FLOORPLAN
set core_utilization 0.60
set core_aspect 1.3
set frozen_core_width 269.136 ;# um, at RTL freeze
set frozen_core_height 207.36
set core_margin 2.16
set macro_halo 2.0
set macro_stack_gap 0.96 ;# um, 20 M4 tracks, so that pins at a memory's end keep their spacing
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
set scan_late_weight 1.0 ;# um per ps, see scan_order_by_leaf

# PLACEMENT
set place_density 0.60

# SPARES
set spare_pitch 22 ;# um between group centres
set spare_reach 4 ;# um of row on either side of a centre
set spare_tie TIELOx1_ASAP7_75t_L
set spare_kinds {
  INVx2_ASAP7_75t_R 3
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4
  AO21x1_ASAP7_75t_R 4
  OA21x2_ASAP7_75t_R 3
  XOR2x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 2
}

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30 ;# ps, the window that sign-off gives registers on port paths
set clock_leaf_slew 70 ;# ps at the registers and clock gates
set clock_cluster_size 64
set clock_net_slew 80 ;# ps on every clock net at SS, for B0's 100 ps at sign-off
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_lead 120 ;# ps at SS from the tap to the earliest input flop
set memory_clock_reach 50 ;# um from the memory's clock pin to the tap's driver

# REPAIR AFTER THE TREE
set repair_slew_margin 34 ;# percent of 150 ps, to 99 ps
set repair_hold_margin 10
set route_hold_margin 13 ;# ps on global routes, for what detailed routing takes

# GLOBAL ROUTE
set route_adjustment 0.25
set route_adjustment_over_macros 0.10 ;# M6, the only horizontal layer over the memory columns
set route_min_setup_slack -25 ;# ps at SS, to go on to detailed routing
set route_max_congested 10 ;# gcells, each at most one track over

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
