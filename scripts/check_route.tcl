source flow/settings.tcl
set build $::env(BUILD_DIR)
set mode $::env(CHECK_MODE)

read_db $build/route/hpe.odb
source flow/kit.tcl
set clock_tree_built 1
read_sdc constraints/hpe_$mode.sdc
set block [ord::get_db_block]
proc result {name value} {
  puts "CHECK $::mode $name $value"
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set unconstrained 0
foreach line [split $report "\n"] {
  if {[regexp {^\s+\S+} $line] } {
    incr unconstrained
    puts "unconstrained: [string trim $line]"
  }
}
result unconstrained $unconstrained

if {$mode ne "func"} {
  exit
}

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid, in R0 or MY,
# and clear of each other.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {[llength $problems]} {
    incr bad_macros
    puts "macro: [$inst getName]: [join $problems {, }]"
  }
}
result macros_found [llength $macros]
result illegal_macros $bad_macros

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
result unconnected_supplies $unconnected

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted: [$net getName]"
  }
}
result unrouted_nets $unrouted

# ROUTER VIOLATIONS
set channel [open $build/route/drc.rpt]
result router_violations [regexp -all -line {^violation type} [read $channel]]
close $channel

# SLACK
# Extracted parasitics, setup at SS and hold at both corners.
read_spef $build/route/hpe.spef
foreach scene {slow fast} kind {max min} name {setup_slack hold_slack} {
  set paths [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack]
  if {![llength $paths]} {
    error "check_route: no $kind paths at $scene"
  }
  result ${name}_$scene [format %.1f [get_property [lindex $paths 0] slack]]
}
set paths [find_timing_paths -path_delay min -scenes slow -sort_by_slack]
result hold_slack_slow [format %.1f [get_property [lindex $paths 0] slack]]
