source flow/settings.tcl
set build $::env(BUILD_DIR)

# REVISION
# The first revision's views come from the routed database. VIEW_REVISION=b0
# or b1 takes that revision's database, extraction and constraints instead.
set revision [expr {[info exists ::env(VIEW_REVISION)] ? $::env(VIEW_REVISION) : "a0"}]
switch $revision {
  a0 {
    set database $build/route/hpe.odb
    set spef $build/route/hpe.spef
    set constraints [list constraints/hpe_func.sdc]
    set views $build/views
  }
  b0 {
    set database $build/b0/hpe.odb
    set spef $build/b0/hpe.spef
    set constraints [list constraints/hpe_func.sdc eco/hpe_b0.sdc]
    set views $build/b0/views
  }
  b1 {
    set database $build/b1/hpe.odb
    set spef $build/b1/hpe.spef
    set constraints [list constraints/hpe_func.sdc eco/hpe_b0.sdc]
    set views $build/b1/views
  }
  default {
    error "views: VIEW_REVISION is '$revision', not a0, b0 or b1"
  }
}

# CORNER
# Each timing model is written in a session that holds its corner alone,
# since with several corners loaded the fast model takes some of the slow
# corner's figures. VIEW_CORNER=none writes the views that have no corner.
set corner_names {SS slow TT typical FF fast}
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$view_corner ne "none" && ![dict exists $corner_names $view_corner]} {
  error "views: VIEW_CORNER is '$view_corner', not one of none [dict keys $corner_names]"
}

read_db $database
if {$view_corner ne "none"} {
  set kit_corners [dict get $corner_names $view_corner]
}
source flow/kit.tcl
file mkdir $views

# PARASITICS
# The routed run extracts one SPEF, which serves every corner. Without it
# the wires are estimated from placement, as after the clock tree.
if {[file exists $spef]} {
  read_spef $spef
  utl::report "views: parasitics from $spef"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  utl::warn FLW 1 "views: no $spef, parasitics estimated from placement"
}
set clock_tree_built 1

if {$view_corner eq "none"} {
  # ABSTRACT, NETLIST AND CONSTRAINTS
  foreach file $constraints {
    read_sdc $file
  }
  write_abstract_lef -bloat_occupied_layers $views/hpe.lef
  write_verilog -remove_cells $filler_cells $views/hpe.v
  write_sdc $views/hpe.sdc
} else {
  # CONSTRAINTS WITHOUT DRIVING CELLS
  # write_timing_model would count the inputs' driving cell into every arc
  # from a port, so the model is made from a copy of the constraints without
  # set_driving_cell.
  set lines {}
  foreach file $constraints {
    set original [open $file]
    lappend lines {*}[split [read $original] "\n"]
    close $original
  }
  set kept [list "set clock_tree_built 1"]
  set dropped 0
  set continued 0
  foreach line $lines {
    if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
      set continued [string match {*\\} $line]
      incr dropped
      continue
    }
    lappend kept $line
  }
  set filtered [open $views/timing_model.sdc w]
  puts -nonewline $filtered [join $kept "\n"]
  close $filtered
  utl::report "views: $dropped set_driving_cell lines left out of $views/timing_model.sdc"
  read_sdc $views/timing_model.sdc

  # TIMING MODEL
  set corner [dict get $corner_names $view_corner]
  write_timing_model -corner $corner -library_name hpe_$view_corner -cell_name hpe $views/hpe_$view_corner.lib
  report_worst_slack -max
  report_worst_slack -min
}
