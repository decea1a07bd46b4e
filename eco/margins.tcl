source flow/settings.tcl
set label $::env(MARGINS_LABEL)
set out $::env(MARGINS_OUT)
foreach input [list $::env(MARGINS_DB) $::env(MARGINS_SPEF)] {
  if {![file exists $input]} {
    error "margins: $input missing"
  }
}
read_db $::env(MARGINS_DB)
source flow/kit.tcl
set clock_tree_built 1
set scan_en_free 1

# PARASITICS AND CONSTRAINTS
# Each corner's parasitics first, then the constraints, as sign-off reads
# them: the port budgets count from the clock arrivals at the port registers.
foreach corner $kit_corners {
  read_spef -corner $corner $::env(MARGINS_SPEF)
}
read_sdc constraints/hpe_func.sdc
read_sdc eco/hpe_b0.sdc

# MARGINS
# Nets with a pin over the 100 ps limit and hold ends that miss the 10 ps
# uncertainty, at each corner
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
  utl::report [format "%s after: %s: %d nets over 100 ps, %d hold ends under the uncertainty, setup slack %.1f ps, hold slack %.1f ps" \
    $label $scene [dict size $nets] [llength $ends] [get_property $setup slack] [get_property $hold slack]]
}

# PATHS THROUGH THE SPARES IN USE
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1
        && ![regexp {^(SDF|TIE)} [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $pins] > 0} {
  foreach {scene delay} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $pins] -scenes $scene] 0]
    if {$path eq ""} {
      error "margins: no $delay path through the spares in use"
    }
    utl::report [format "%s change: %s %s slack %.1f ps, at %s" $label $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $delay -through [get_pins $pins] -scenes $scene -group_path_count 5 > $out/change_${delay}_$scene.txt
  }
}

# REPORTS
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $out/hold_$scene.txt
}
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -format full_clock_expanded > $out/setup_clk.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
