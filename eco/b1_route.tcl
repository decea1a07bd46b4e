source flow/settings.tcl
source eco/b1_settings.tcl
set build $::env(BUILD_DIR)
set out $build/b1

# SCRATCH LAYOUT
# Every net but the changed ones is a special net here, with its wires as
# fixed shapes, so the router routes the changed nets alone and changes
# nothing else. The DEF is read, not the database: the held nets were made
# special in the DEF's text.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $lef_dir/$memory.lef
}
read_def $out/scratch.def
set block [ord::get_db_block]
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
utl::report "b1 scratch: $regular nets to route"

# ROUTE
# The changed nets keep to the change's layers (eco/b1_settings.tcl).
set_routing_layers -signal $b1_signal_layers
global_route -congestion_report_file $out/scratch_congestion.rpt
detailed_route -output_drc $out/scratch_drc.rpt \
  -bottom_routing_layer [lindex [split $b1_signal_layers -] 0] \
  -top_routing_layer [lindex [split $b1_signal_layers -] 1]
set channel [open $out/scratch_drc.rpt]
# The count is of the scratch layout, where a branched net's held wiring has
# lost its shapes at the branch's anchor and reads as short pieces (minimum
# area). The spliced layout is judged by sign-off's routing and DRC checks.
utl::report "b1 scratch: [regexp -all -line {^violation type} [read $channel]] violations left by the router in the scratch layout"
close $channel
write_def $out/scratch_routed.def
