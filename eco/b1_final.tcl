source flow/settings.tcl
source eco/b1_settings.tcl
set build $::env(BUILD_DIR)
set out $build/b1

# FINAL LAYOUT
# The patched layout with the scratch routes spliced in, as a database and a
# netlist
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $lef_dir/$memory.lef
}
read_def $out/hpe.def
write_db $out/hpe.odb
write_verilog -remove_cells $filler_cells $out/hpe.v
