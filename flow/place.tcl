source flow/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/floorplan/hpe.odb
source flow/kit.tcl
set scan_en_free 1
read_sdc constraints/hpe_func.sdc
source flow/scan.tcl
source flow/spares.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# FIRST PLACEMENT
# A quick placement without pins gives the flop locations for the chains and
# the pins.
global_placement -skip_io -density $place_density

# SCAN CHAINS
scan_stitch $scan_chains $ring_chain
source flow/pins.tcl

# PORT BUFFERS
# scan_en is left free of its case analysis here, so it gets its port buffer
# like the other inputs, and repair then builds its tree.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SPARES
# Groups of spare cells go in after global placement, at the centres of their
# grid, and detailed placement gives them their places. They stay fixed there.
spare_create $spare_pitch $spare_reach $spare_kinds $spare_tie
spare_report created $spare_kinds $spare_tie

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -max_passes 10

# DETAILED PLACEMENT
detailed_placement
spare_fix
spare_report place $spare_kinds $spare_tie
check_placement -verbose

# RESULTS
file mkdir $build/place
write_db $build/place/hpe.odb
write_def $build/place/hpe.def
write_verilog $build/place/hpe.v

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -format full_clock_expanded > $build/place/setup_clk.txt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 200 -format end > $build/place/setup_clk_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $build/place/setup_groups.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $build/place/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/electrical.txt
