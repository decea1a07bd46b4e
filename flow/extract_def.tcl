# PARASITICS OF A ROUTED DEF
# Read by OpenROAD itself: the router's own extraction of the same layout
# read hold up to 4 ps apart from sign-off's. The vias take the resistances
# of the kit's wire model, which its LEF lacks. One extraction serves every
# corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $lef_dir/$memory.lef
}
read_def $::env(EXTRACT_DEF)

set channel [open $platform/setRC.tcl]
set text [read $channel]
close $channel
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text]
if {[llength $vias] == 0} {
  error "extraction: no via resistances in $platform/setRC.tcl"
}
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
