source flow/settings.tcl
set database $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out $::env(PATHS_OUT)

foreach input [list $database $spef] {
  if {![file exists $input]} {
    puts "FAIL inputs: $input missing"
    exit 1
  }
}
read_db $database
set kit_corners [list $corner]
source flow/kit.tcl

# The parasitics come first, since the constraints take the port budgets'
# reference from the clock arrivals at the port registers.
read_spef $spef
set clock_tree_built 1
read_sdc constraints/hpe_$mode.sdc
foreach file [split [expr {[info exists ::env(PATHS_EXTRA_SDC)] ? $::env(PATHS_EXTRA_SDC) : ""}] ,] {
  if {$file ne ""} {
    read_sdc $file
  }
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PATH TABLE
# Five worst ends of each check, with the cells on the data path and where
# the start and end registers stand
proc place_of {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set term [$block findBTerm $name]
    set box [$term getBBox]
    return [format "port %.0f,%.0f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  return [format "%.0f,%.0f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

set channel [open $out w]
foreach {check delay} {setup max hold min} {
  if {![info exists ::env(PATHS_CHECKS)] || [lsearch [split $::env(PATHS_CHECKS) ,] $check] >= 0} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "FAIL paths: no $check path in $mode at $corner"
      exit 1
    }
    foreach path [lrange $paths 0 4] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set depth 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          incr depth
        }
      }
      puts $channel [format "%s\t%s\t%s\t%.1f\t%d\t%s\t%s\t%s\t%s" $mode $corner $check \
        [expr {[get_property $path slack] * 1.0}] [expr {$depth - 1}] \
        [get_full_name $start] [place_of $start] [get_full_name $end] [place_of $end]]
    }
  }
}

# PORT BUDGETS
# Worst slack of each port group in the function mode, which counts from the
# mean clock arrival at the port registers
if {$mode eq "func"} {
  set groups {
    ingress {-from {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_meta[*]}}
    in_tready {-to {in_tready}}
    egress {-to {out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_meta[*]}}
    ring_inputs {-from {ring_in_valid ring_in_data[*] ring_node_id[*]}}
    ring_outputs {-to {ring_out_valid ring_out_data[*]}}
  }
  dict for {group selection} $groups {
    lassign $selection direction patterns
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths $direction [get_ports $patterns] -path_delay $delay -sort_by_slack] 0]
      if {$path eq ""} {
        puts "FAIL ports: no $check path for $group"
        exit 1
      }
      puts $channel [format "%s\t%s\tport %s\t%.1f\t\t%s\t\t%s\t" $mode $corner $check \
        [expr {[get_property $path slack] * 1.0}] $group [get_full_name [get_property $path endpoint]]]
    }
  }
}

# WORST TRANSITION
with_output_to_variable report { report_check_types -max_slew }
set worst [regexp -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $report]
if {[llength $worst] != 5} {
  puts "FAIL slew: no worst pin in the transition report"
  exit 1
}
lassign $worst line pin limit slew slack
puts $channel [format "%s\t%s\tslew\t%.1f\t\t%s\t\t\t" $mode $corner $slew $pin]
close $channel
puts "PASS paths: $out"
