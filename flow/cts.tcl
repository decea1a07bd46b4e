source flow/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/place/hpe.odb
source flow/kit.tcl
source flow/scan.tcl
source flow/spares.tcl
set scan_en_free 1
read_sdc constraints/hpe_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK GATES
# The gates with a second clock input (ICG*DC) load the free-running tree
# with 6.2 fF against 2.3 fF for the others, so repairs are kept from them.
set_dont_use {ICG*DC_ASAP7*}

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the trunks run on M5
# at 19.
set_wire_rc -clock -layer $clock_wire_layer

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, with
# arrivals unrelated to those of their wrapper flops. Their clock pins leave
# the clock here, and each memory keeps the list of flops at its inputs.
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set flops {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend flops {*}[get_fanin -to $pin -flat -only_cells -startpoints_only]
    }
  }
  set clock_pin [$inst findITerm clk]
  if {[[$clock_pin getNet] getName] ne "clk"} {
    error "cts: [$inst getName] is clocked by [[$clock_pin getNet] getName], not clk"
  }
  $clock_pin disconnect
  lappend memories [list $inst [lsort -unique [lmap flop $flops { get_full_name $flop }]]]
}

# CLOCK TREES
# Every clock net aims at the slew given, not only the leaves, so that the
# long upper nets keep B0's limit at sign-off's extraction too.
set_max_transition -clock_path $clock_net_slew [all_clocks]
spare_free_flops
source tools/layout_options.tcl
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options

# CONSTRAINTS WITH THE TREE
# Port delays now count from the mean arrival at the registers.
set clock_tree_built 1
read_sdc constraints/hpe_func.sdc
estimate_parasitics -placement

# MEMORIES ON THE REGISTER TREE
# Each memory gets a buffer of its own at its clock pin, fed from the tree
# net driven within reach whose arrival at SS is nearest the lead ahead of
# its earliest input flop. Its inputs, which need 50 ps of hold, then take
# few hold buffers, and its other paths keep ample slack.
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    lappend pending [$output getNet]
    lassign [$output getAvgXY] found x y
    lappend taps [list [$output getNet] $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
}
set index 0
foreach memory $memories {
  lassign $memory inst flops
  set earliest 1e30
  foreach flop $flops {
    set earliest [expr {min($earliest, [get_property [get_pins $flop/CLK] arrival_max_rise])}]
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_gap 1e30
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set gap [expr {abs($earliest - $memory_clock_lead - $arrival)}]
    if {$distance <= $memory_clock_reach && $gap < $best_gap} {
      set best $tap
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within reach of [$inst getName]"
  }
  lassign $best net x y arrival
  $clock_pin connect $net
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list [$inst getName]/clk] \
    -location [list [expr {$pin_x / $dbu + ($macro_halo + 1) * $side}] [expr {$pin_y / $dbu}]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index
  utl::report [format "cts: %s hangs on %s, %.1f ps ahead of its first input flop" \
    [$inst getName] [$net getName] [expr {$earliest - $arrival}]]
  incr index
}
detailed_placement

# SCAN ORDER
estimate_parasitics -placement
scan_order_by_leaf $scan_chains $scan_late_weight
spare_hold
detailed_placement

# HOLD ENDS BY KIND
# Ends under the repair margin at FF, as scan inputs, other flop inputs,
# memory inputs and the rest.
proc hold_ends {stage} {
  set ends [find_timing_paths -path_delay min -slack_max $::repair_hold_margin -scenes fast \
    -group_path_count 1000000 -endpoint_path_count 1]
  set kinds {scan 0 data 0 memory 0 other 0}
  foreach path $ends {
    set pin [get_property $path endpoint]
    set name [get_property $pin lib_pin_name]
    if {[string match fakeram* [get_property [get_cells -quiet -of_objects $pin] ref_name]]} {
      dict incr kinds memory
    } elseif {$name eq "SI"} {
      dict incr kinds scan
    } elseif {$name eq "D"} {
      dict incr kinds data
    } else {
      dict incr kinds other
    }
  }
  utl::report "cts: $stage: [llength $ends] hold ends under $::repair_hold_margin ps at FF ([join [lmap {kind count} $kinds { format "%s %d" $kind $count }] {, }])"
}

# REPAIR
# Slew and hold are repaired past the limits of the constraints, to 100 ps
# and to 10 ps of hold slack, so that the tighter revision needs few changes.
estimate_parasitics -placement
repair_clock_nets
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -skip_pin_swap -max_passes 10
estimate_parasitics -placement
hold_ends "before hold repair"
repair_timing -hold -hold_margin $repair_hold_margin {*}$hold_repair_options
estimate_parasitics -placement
hold_ends "after hold repair"

# DETAILED PLACEMENT
detailed_placement
spare_report cts $spare_kinds $spare_tie
check_placement -verbose

# RESULTS
file mkdir $build/cts
write_db $build/cts/hpe.odb
write_def $build/cts/hpe.def
write_verilog $build/cts/hpe.v

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
foreach scene {slow fast} {
  set setup [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
  utl::report [format "cts: %s: setup slack %.1f ps, hold slack %.1f ps" $scene \
    [get_property $setup slack] [get_property $hold slack]]
  report_clock_latency -scenes $scene > $build/cts/latency_$scene.txt
  report_clock_skew -setup -scenes $scene > $build/cts/skew_$scene.txt
  report_clock_skew -hold -scenes $scene >> $build/cts/skew_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $build/cts/hold_$scene.txt
}
report_cts -out_file $build/cts/tree.txt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -format full_clock_expanded > $build/cts/setup_clk.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $build/cts/setup_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts/electrical.txt
