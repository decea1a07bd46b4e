# TWINS
# The kit's scan flops (SDFH, SDFL) have only QN, as the plain flops that
# synthesis maps to (DFFHQN, DFFLQN), so every flop has a twin with the same
# data, clock and output pins, and the chains invert at every stage.
proc scan_twin {master_name} {
  if {[regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_.*)$} $master_name {SDF\1\2} twin]} {
    return $twin
  }
  return ""
}

# SWAP
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  # Synthesis ties the test enable of the clock gates that it adds low.
  set rewired 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} {
      continue
    }
    $pin disconnect
    $pin connect $enable
    incr rewired
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  utl::report "scan: $swapped flops swapped, $rewired clock gates on scan_en"
}

# CLOCK DOMAINS
# The clock port behind a register, through clock gates, buffers and inverters.
proc scan_clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# STITCH
proc scan_first_stage {inst} {
  regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]
}

# The flops of a chain run up and down an even number of columns about 5 um
# wide, so that the chain starts and ends at the south edge. The first stage
# of a synchronizer never ends a chain.
proc scan_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([lindex $flops end 1] - [lindex $flops 0 1]) / $dbu}]
  set columns [expr {2 * max(1, round($width / 10))}]
  set count [llength $flops]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $flops [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap entry [lsort -integer $direction -index 2 $part] { lindex $entry 0 }]
  }
  if {[scan_first_stage [lindex $order end]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      set inst [lindex $order $i]
      if {![scan_first_stage $inst]} {
        set order [concat [lreplace $order $i $i] [list $inst]]
        break
      }
    }
  }
  return $order
}

proc scan_stitch {chains ring_chain} {
  set block [ord::get_db_block]
  set domains {}
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
      dict set roots $clock_net [scan_clock_root $clock_net]
    }
    lassign [$inst getLocation] x y
    dict lappend domains [dict get $roots $clock_net] [list $inst $x $y]
  }
  if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
    error "scan: flops on clocks {[dict keys $domains]}, not clk and ring_clk"
  }

  # The clk flops go to the other chains in stripes of equal count, west to east.
  set clk_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain != $ring_chain} {
      lappend clk_chains $chain
    }
  }
  set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
  set count [llength $clk_flops]
  set stripes [llength $clk_chains]
  set groups {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    lappend groups [scan_order [lrange $clk_flops $first $last]]
  }
  lappend groups [scan_order [dict get $domains ring_clk]]

  foreach flops $groups chain [concat $clk_chains $ring_chain] {
    set from [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $from
      set from [[$inst findITerm QN] getNet]
    }

    # The port leaves the tie cell of the RTL for the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
    $port connect $from
    utl::report "scan: chain $chain has [llength $flops] flops"
  }
}

# ORDER BY LEAF NET
# Loads of a scan net, behind any buffers and inverters that repair put there:
# SI pins and the scan_out port.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [concat $found [scan_loads [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_trace {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      return $flops
    }
    if {[llength $loads] != 1} {
      error "scan: chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# Buffers and inverters that drove scan inputs alone are left without loads.
# Spares have no loads either and stay.
proc scan_drop_idle {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# After the tree is built, the flops of each chain are put in order of their
# leaf nets: the flops of one leaf net follow each other, nearest first, and
# each next leaf net is the nearest one whose clock does not come much later.
# A stitch between flops on one leaf net has no skew and needs no hold
# buffer. The first and the last flop of a chain keep their places, so its
# ports and its end stay as they are. late_weight is in um per ps of later
# clock at the next leaf net.
proc scan_order_by_leaf {chains late_weight} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set restitched 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [scan_trace $chain]
    if {[llength $flops] < 3} {
      continue
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # Leaf nets of the middle flops, with their places and clock arrivals.
    set leaves {}
    foreach flop [lrange $flops 1 end-1] {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      lassign [$flop getLocation] x y
      dict lappend leaves $leaf [list $flop [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    set arrival {}
    set centre {}
    dict for {leaf members} $leaves {
      set flop [lindex $members 0 0]
      dict set arrival $leaf [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
      set sx 0
      set sy 0
      foreach member $members {
        set sx [expr {$sx + [lindex $member 1]}]
        set sy [expr {$sy + [lindex $member 2]}]
      }
      dict set centre $leaf [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }

    lassign [$first getLocation] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set now [get_property [get_pins [$first getName]/CLK] arrival_max_rise]
    set order [list $first]
    while {[dict size $leaves] > 0} {
      set best ""
      set best_cost 1e30
      dict for {leaf point} $centre {
        lassign $point cx cy
        set later [expr {max(0.0, [dict get $arrival $leaf] - $now)}]
        set cost [expr {abs($cx - $x) + abs($cy - $y) + $late_weight * $later}]
        if {$cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      set members [dict get $leaves $best]
      while {[llength $members] > 0} {
        set nearest 0
        set nearest_distance 1e30
        set index 0
        foreach member $members {
          set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
          if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
          }
          incr index
        }
        lassign [lindex $members $nearest] flop x y
        lappend order $flop
        set members [lreplace $members $nearest $nearest]
      }
      set now [dict get $arrival $best]
      dict unset leaves $best
      dict unset centre $best
    }
    lappend order $last

    # Stitch anew from the second flop on.
    for {set i 1} {$i < [llength $order]} {incr i} {
      set pin [[lindex $order $i] findITerm SI]
      set from [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
      if {[$pin getNet] ne $from} {
        $pin disconnect
        $pin connect $from
        incr restitched
      }
    }
  }
  set removed [scan_drop_idle]
  utl::report "scan: $restitched scan inputs stitched anew by leaf net, $removed idle buffers removed"
}
