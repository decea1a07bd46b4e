# GROUP CENTRES
# Centres lie on a grid over the core. A centre that falls outside the rows
# (on a memory, its halo or a channel) moves to the nearest point that has a
# row with room for a group on either side, or is dropped when none lies
# within half a pitch.
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $rows
}

proc spare_room {rows x y reach} {
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$y >= $y1 && $y < $y2 && $x - $reach >= $x1 && $x + $reach <= $x2} {
      return 1
    }
  }
  return 0
}

proc spare_centres {pitch reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [spare_rows]
  set step [expr {round($dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set columns [expr {max(1, round(double([$core dx]) / $dbu / $pitch))}]
  set lines [expr {max(1, round(double([$core dy]) / $dbu / $pitch))}]
  set centres {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
      set found ""
      set limit [expr {round($pitch * $dbu / 2)}]
      for {set ring 0} {$ring <= $limit && $found eq ""} {incr ring $step} {
        for {set dx -$ring} {$dx <= $ring && $found eq ""} {incr dx $step} {
          foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
            if {[spare_room $rows [expr {$x + $dx}] [expr {$y + $dy}] $reach]} {
              set found [list [expr {$x + $dx}] [expr {$y + $dy}]]
              break
            }
          }
        }
      }
      if {$found ne ""} {
        lappend centres $found
      }
    }
  }
  return $centres
}

# CREATE
# Every input of a group is tied low through the group's own tie cell, and
# every output is left open. The tie net's name differs from the tie cell's:
# sign-off's timing took the nodes of a net named as an instance for that
# instance's pins and dropped them. The flops take the clock port, the scan enable
# of their nearest chain flop, and a place in that flop's chain right after
# it, so that the tree builder and the chains take them in as any other flop.
proc spare_create {pitch reach kinds tie_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock [[$block findBTerm clk] getNet]

  # Chain flops of clk, with the scan input that each one drives
  set roots {}
  set links {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
      dict set roots $clock_net [scan_clock_root $clock_net]
    }
    if {[dict get $roots $clock_net] ne "clk"} {
      continue
    }
    set next [scan_loads [[$inst findITerm QN] getNet]]
    if {[llength $next] != 1} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend links [list $inst $x $y [lindex $next 0]]
  }

  set group 0
  foreach centre [spare_centres $pitch $reach] {
    lassign $centre x y
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {master count} $kinds {
      set kind [string tolower [lindex [split $master _] 0]]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$index]
        lappend cells $inst
        if {[string match SDF* $master]} {
          set best ""
          set best_distance 1e30
          foreach link $links {
            set distance [expr {abs([lindex $link 1] - $x) + abs([lindex $link 2] - $y)}]
            if {$distance < $best_distance} {
              set best $link
              set best_distance $distance
            }
          }
          lassign $best flop fx fy next_pin
          set links [lsearch -all -inline -not -exact $links $best]
          set output [odb::dbNet_create $block spare_${group}_${kind}_${index}_QN]
          [$inst findITerm CLK] connect $clock
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
          [$inst findITerm SI] connect [[$flop findITerm QN] getNet]
          [$inst findITerm QN] connect $output
          $next_pin disconnect
          $next_pin connect $output
          lappend links [list $inst $x $y $next_pin]
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
    }
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr group
  }
  spare_hold
  utl::report "spares: $group groups"
}

# HOLD
# Repair and the scan clean-up must leave the spares as they are, so every
# spare and tie net is kept from repair. The tree builder must connect the
# flops' clocks and the scan order moves their scan inputs, so the flops are
# let go for those two steps alone.
proc spare_hold {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc spare_free_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

proc spare_fix {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# COUNT
# Spares by kind, each unused: placed, fixed, of its planned master, inputs
# on its tie net and outputs open. Anything else stops the stage.
proc spare_report {stage kinds tie_cell} {
  set block [ord::get_db_block]
  set planned {}
  foreach {master count} $kinds {
    dict set planned [string tolower [lindex [split $master _] 0]] $master
  }
  set counts {}
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z0-9]+)} $name all group kind]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr counts $kind
    set expected [expr {$kind eq "tie" ? $tie_cell : [dict get $planned $kind]}]
    if {$master ne $expected} {
      lappend faults "$name is $master"
    }
    if {[$inst getPlacementStatus] ne "LOCKED" && $stage ne "created"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {$kind ne "tie" && ![string match SDF* $master]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_low")} {
          lappend faults "$name/[[$iterm getMTerm] getName] is not tied"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          lappend faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
  set line [join [lmap kind [lsort [dict keys $counts]] { format "%s %d" $kind [dict get $counts $kind] }] {, }]
  utl::report "spares: $stage: $line"
  if {[llength $faults] > 0} {
    error "spares: $stage: [llength $faults] spares changed, first [lindex $faults 0]"
  }
}
