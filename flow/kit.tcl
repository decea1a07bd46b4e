set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set memories {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128}

# LIBERTY
# Setup is closed at SS and hold at SS and FF. The memories have a typical
# view only, which stands in every corner. A script that needs other corners
# sets kit_corners (slow, typical, fast) before sourcing this file.
if {![info exists kit_corners]} {
  set kit_corners {slow fast}
}
define_corners {*}$kit_corners
foreach corner $kit_corners {
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach memory $memories {
    read_liberty -corner $corner $lib_dir/$memory.lib
  }
}

# CELLS
# As in synthesis: sequential cells and clock gates stay LVT, flops without a
# scan twin are barred, and so are the x1p and xp cells, for routability.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}

# WIRES
source $platform/setRC.tcl
