source flow/settings.tcl
source eco/settings.tcl
set build $::env(BUILD_DIR)
set out $build/b0
file mkdir $out

read_db $build/route/hpe.odb
source flow/kit.tcl
source flow/spares.tcl
source tools/layout_options.tcl
set clock_tree_built 1
set scan_en_free 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
# The first revision's extraction, read for each corner. It comes before the
# constraints, which take the port budgets' reference from the clock arrivals
# at the port registers, as sign-off reads them. Read the other way round,
# the ingress inputs' hold came out 4 ps above sign-off's.
foreach corner $kit_corners {
  read_spef -corner $corner $build/route/hpe.spef
}
read_sdc constraints/hpe_func.sdc
read_sdc eco/hpe_b0.sdc

# MARGIN COUNTS
# Nets with a pin over the 100 ps limit, and hold ends that miss the 10 ps
# uncertainty, at each corner
proc margin_counts {label} {
  foreach scene {slow fast} {
    with_output_to_variable report { report_check_types -max_slew -violators -scenes $scene }
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+100\.00\s} $report] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      dict set nets [expr {[llength $net] ? [get_full_name $net] : $pin}] 1
    }
    set ends [find_timing_paths -path_delay min -slack_max 0 -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
    set setup [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
    utl::report [format "b0 %s: %s: %d nets over 100 ps, %d hold ends under the uncertainty, setup slack %.1f ps, hold slack %.1f ps" \
      $label $scene [dict size $nets] [llength $ends] [get_property $setup slack] [get_property $hold slack]]
  }
}
margin_counts before

# START
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# FROZEN CELLS
# Every placed cell is locked, so that legalization moves only the new and
# resized cells. The clock tree and the clock gates are not touched.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match memory_clock* $name] \
      || [string match ICG* $master]} {
    lappend clock_cells $name
  }
}
set_dont_touch [get_cells $clock_cells]
utl::report "b0: [llength $locked] cells locked, [llength $clock_cells] clock-tree cells kept"

# REPAIR
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap {*}$hold_repair_options
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 10
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# CHANGED CELLS
# The wires of every net on a new, resized or moved cell are taken up and
# routed again.
set counts {added 0 resized 0 moved 0}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start $name]} {
    set change added
  } else {
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      set change resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      set change moved
    } else {
      continue
    }
  }
  dict incr counts $change
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name fields} $start {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $fields 0]]} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report [format "b0: %d cells added, %d resized, %d moved, %d removed, %d nets to route again" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] $removed [dict size $touched]]

# ROUTE
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
set channel [open $out/drc.rpt]
utl::report "b0: [regexp -all -line {^violation type} [read $channel]] violations left by the router"
close $channel

# FILL
filler_placement $filler_cells
global_connect
spare_report b0 $spare_kinds $spare_tie
check_placement -verbose

# RESULTS
write_db $out/hpe.odb
write_def $out/hpe.def
write_verilog -remove_cells $filler_cells $out/hpe.v
