# CLOCKS
# Both clocks run at the tester's shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# The layout flow reads this file again with clock_tree_built set once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes SI, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 150 [current_design]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# CLK PORTS
# Every port has half of the shift period outside.
set clk_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_meta[*] scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -max 5000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set clk_outputs [get_ports {in_tready out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_meta[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -max 5000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# RING_CLK PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*] scan_in[7]}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# RESETS
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
# Both resets are asynchronous. rst_n clears its synchronizer's flops and
# ring_rst_n enters a two-flop synchronizer, so the delay from each port is
# bounded to one clk period instead of timed to a clock.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers resolve any arrival, so hold is not checked from the resets.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# The clocks come from separate tester channels, and no chain mixes them. The
# functional crossings through the ring bridge keep their bound from the
# functional mode, since the same wires carry them.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from ring_clk to clk.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is not checked between the unrelated clocks, since the synchronizers and
# the stable payload tolerate any relative arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# As above, from ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
