# EXTRACTION
# The kit's LEF gives the vias no resistance, so they are given the via
# resistances of the kit's wire model (in kilohm there) before extraction,
# as sign-off's extraction does. One extraction serves every corner, and it
# is read for each corner on its own: read once for all, the fast corner's
# hold came out several ps off.
proc extract_routed {spef} {
  set channel [open $::platform/setRC.tcl]
  set text [read $channel]
  close $channel
  set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text]
  if {[llength $vias] == 0} {
    error "extraction: no via resistances in $::platform/setRC.tcl"
  }
  foreach {line layer kilohms} $vias {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::kit_corners {
    read_spef -corner $corner $spef
  }
}
