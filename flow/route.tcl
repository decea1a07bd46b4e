source flow/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/cts/hpe.odb
source flow/kit.tcl
source flow/spares.tcl
source flow/extract.tcl
source tools/layout_options.tcl
set_dont_use {ICG*DC_ASAP7*}
set clock_tree_built 1
set scan_en_free 1
read_sdc constraints/hpe_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $build/route

# GLOBAL ROUTE
file delete -force $build/route/congestion.rpt
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# Over the flanks every horizontal wire is on M6, as long straight runs with
# no pin access, so that layer keeps more of its tracks.
set_global_routing_layer_adjustment M6 $route_adjustment_over_macros
global_route -allow_congestion -congestion_report_file $build/route/congestion.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -skip_pin_swap -max_passes 10
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/route/congestion.rpt
write_guides $build/route/hpe.guide
write_def $build/route/global.def

# GLOBAL ROUTE REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -format full_clock_expanded > $build/route/global_setup_clk.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $build/route/global_hold_fast.txt

# CONGESTION
# Every gcell over its capacity is one marker in the congestion report. The
# markers over each pair of flow-table columns are counted apart.
set middle [expr {[[$block getDieArea] xMax] / 2}]
set pairs {west {1e12 1e12 0 0} east {1e12 1e12 0 0}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {[$box xMax] < $middle ? "west" : "east"}]
  lassign [dict get $pairs $side] x1 y1 x2 y2
  dict set pairs $side [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
set overflow 0
set worst_over 0
set over_pairs {west 0 east 0}
if {[file exists $build/route/congestion.rpt]} {
  set channel [open $build/route/congestion.rpt]
  set text [read $channel]
  close $channel
  set markers [regexp -all -inline -line {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
  foreach {line over} [regexp -all -inline -line {congestion:([0-9]+)} $text] {
    set worst_over [expr {max($worst_over, $over)}]
  }
  foreach {line x1 y1 x2 y2} $markers {
    incr overflow
    set x [expr {($x1 + $x2) / 2 * $dbu}]
    set y [expr {($y1 + $y2) / 2 * $dbu}]
    dict for {side box} $pairs {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        dict incr over_pairs $side
      }
    }
  }
}
utl::report [format "route: %d congested gcells, at most %d tracks over, %d over the west flow-table pair, %d over the east pair" \
  $overflow $worst_over [dict get $over_pairs west] [dict get $over_pairs east]]

# DECISION
# Detailed routing is left out while gcells are congested, or while setup
# misses by more than the detailed route can be expected to win back. A few
# scattered gcells one track over are left to the detailed router.
set setup_slack [sta::worst_slack -max]
utl::report [format "route: setup slack %.1f ps on global routes" $setup_slack]
if {$overflow > $route_max_congested || $worst_over > 1 || $setup_slack < $route_min_setup_slack} {
  error "route: global route not ready for detailed routing"
}

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
set channel [open $build/route/drc.rpt]
utl::report "route: [regexp -all -line {^violation type} [read $channel]] violations left by the router"
close $channel

# ANTENNAS
check_antennas -report_file $build/route/antenna.txt

# FILL
# Every threshold voltage has fillers of its own, which match the implant of
# the cells beside them. Decap cells are left out, since placed after routing
# they can break spacing to the M1 wires beside them.
filler_placement $filler_cells
global_connect
spare_report route $spare_kinds $spare_tie
check_placement -verbose

# RESULTS
# The database and DEF are written before extraction, since it drops the
# router's patches.
write_db $build/route/hpe.odb
write_def $build/route/hpe.def
write_verilog -remove_cells $filler_cells $build/route/hpe.v

# EXTRACTION
# For this stage's own reports. The hand-off parasitics come from the DEF
# (flow/extract_def.tcl).
extract_routed $build/route/flow.spef

# REPORTS
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
foreach scene {slow fast} {
  set setup [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
  utl::report [format "route: %s: setup slack %.1f ps, hold slack %.1f ps" $scene \
    [get_property $setup slack] [get_property $hold slack]]
  report_clock_latency -scenes $scene > $build/route/latency_$scene.txt
  report_clock_skew -setup -scenes $scene > $build/route/skew_$scene.txt
  report_clock_skew -hold -scenes $scene >> $build/route/skew_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $build/route/hold_$scene.txt
}
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -format full_clock_expanded > $build/route/setup_clk.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $build/route/setup_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route/electrical.txt

# MARGINS FOR THE SECOND REVISION
# Nets with a pin over 100 ps and hold ends under 10 ps, at each corner.
set_max_transition 100 [current_design]
foreach scene {slow fast} {
  with_output_to_variable report { report_check_types -max_slew -violators -scenes $scene }
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+100\.00\s} $report] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    dict set nets [expr {[llength $net] ? [get_full_name $net] : $pin}] 1
  }
  set ends [find_timing_paths -path_delay min -slack_max 10 -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
  utl::report "route: $scene: [dict size $nets] nets over 100 ps, [llength $ends] hold ends under 10 ps"
}
