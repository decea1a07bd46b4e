source flow/settings.tcl
source eco/b1_settings.tcl
source eco/b1_patch.tcl
set build $::env(BUILD_DIR)
set out $build/b1
file mkdir $out

read_db $build/b0/hpe.odb
source flow/kit.tcl
source flow/spares.tcl
source tools/layout_options.tcl
set clock_tree_built 1
set scan_en_free 1
set_routing_layers -signal $b1_signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PARASITICS
# The second revision's extraction, ahead of the constraints as in its order
foreach corner $kit_corners {
  read_spef -corner $corner $build/b0/hpe.spef
}
read_sdc constraints/hpe_func.sdc
read_sdc eco/hpe_b0.sdc

# START
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# NETS OF THE CHANGE
set new_nets {}
proc b1_net {ref} {
  set block [ord::get_db_block]
  lassign [split $ref :] kind name
  set name [string range $ref [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "b1: no instance for $ref"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    new {
      if {![dict exists $::new_nets $name]} {
        error "b1: $ref is no gate of the change"
      }
      return [dict get $::new_nets $name]
    }
    default {
      error "b1: $ref names no net"
    }
  }
  if {$net eq "NULL"} {
    error "b1: no net for $ref"
  }
  return $net
}

proc b1_location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# The place of an existing net: its driver's, or its first pin's.
proc b1_net_place {net} {
  set first ""
  foreach iterm [$net getITerms] {
    if {$first eq ""} {
      set first [$iterm getInst]
    }
    if {[$iterm isOutputSignal]} {
      return [b1_location [$iterm getInst]]
    }
  }
  return [b1_location $first]
}

# SPARE GROUPS
# Free spares by group and kind, with each group's centre
set free {}
set centres {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] all group kind]} {
    continue
  }
  dict lappend free $group $kind $inst
}
dict for {group members} $free {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach {kind inst} $members {
    lassign [b1_location $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  dict set centres $group [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# A spare taken for the change is let go by repair's hold, and so is its
# group's tie net, which it leaves.
proc b1_take {group kind} {
  set members [dict get $::free $group]
  set index [lsearch -exact $members $kind]
  if {$index < 0 || $index % 2} {
    return ""
  }
  set inst [lindex $members [expr {$index + 1}]]
  dict set ::free $group [lreplace $members $index [expr {$index + 1}]]
  $inst setDoNotTouch 0
  set tie [[ord::get_db_block] findNet spare_${group}_low]
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
  }
  return $inst
}

proc b1_nearest_group {x y kinds} {
  set best ""
  set best_distance 1e30
  dict for {group centre} $::centres {
    set members [dict get $::free $group]
    set fits 1
    foreach {kind count} $kinds {
      if {[llength [lsearch -all -exact $members $kind]] < $count} {
        set fits 0
      }
    }
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$fits && $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "b1: no spare group holds $kinds"
  }
  return $best
}

# CLUSTERS
# A cluster's gates all come from the group nearest the pins that it taps.
# Each net that the change touches is new, gains pins or loses pins.
set used {}
set touched {}
set renamed {}
set gained {}
proc b1_touch {net change {pin ""}} {
  if {$net eq "NULL"} {
    return
  }
  set name [$net getName]
  if {![dict exists $::touched $name] || ($change eq "lose" && [dict get $::touched $name] eq "gain")} {
    dict set ::touched $name $change
  }
  if {$change eq "gain"} {
    dict lappend ::gained $name $pin
  }
}

proc b1_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc b1_cluster {label gates} {
  set block [ord::get_db_block]
  set kinds {}
  set sx 0.0
  set sy 0.0
  set count 0
  foreach {name kind pins} $gates {
    dict incr kinds $kind
    foreach {pin ref} $pins {
      if {![string match new:* $ref]} {
        lassign [b1_net_place [b1_net $ref]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
  }
  # A cluster that no one group can hold takes the nearest group, and each
  # gate of a kind that it lacks from the nearest group that has one.
  set x [expr {$sx / $count}]
  set y [expr {$sy / $count}]
  if {[dict exists $::b1_groups $label]} {
    set group [dict get $::b1_groups $label]
  } elseif {[catch {b1_nearest_group $x $y $kinds} group]} {
    set group [b1_nearest_group $x $y {}]
  }
  utl::report [format "b1: %s takes spare group %s at (%.1f, %.1f) um, for pins about (%.1f, %.1f) um" $label $group \
    {*}[dict get $::centres $group] $x $y]

  # Outputs first, for every cluster, so that gates can name each other
  foreach {name kind pins} $gates {
    set inst [b1_take $group $kind]
    if {$inst eq ""} {
      set other [b1_nearest_group $x $y [list $kind 1]]
      set inst [b1_take $other $kind]
      utl::report "b1: $label takes its $name from spare group $other"
    }
    dict set ::taken $name $inst
    if {[string match sdf* $kind]} {
      set net [[$inst findITerm QN] getNet]
      if {[dict exists $::b1_registers $name]} {
        set register [dict get $::b1_registers $name]
        utl::report "b1: [$inst getName] is renamed $register"
        dict set ::renamed [$inst getName] $register
        $inst rename $register
      }
    } else {
      set net [odb::dbNet_create $block b1_$name]
      [$inst findITerm Y] connect $net
      b1_touch $net new
    }
    dict set ::new_nets $name $net
    lappend ::used [list [$inst getName] $name $kind]
  }

}

# Inputs leave the tie net for the nets of the change, and existing pins
# move to the change's nets.
proc b1_connect {gates moves} {
  set block [ord::get_db_block]
  foreach {name kind pins} $gates {
    set inst [dict get $::taken $name]
    foreach {pin ref} $pins {
      set iterm [$inst findITerm $pin]
      b1_touch [$iterm getNet] lose
      set net [b1_net $ref]
      $iterm disconnect
      $iterm connect $net
      b1_touch $net gain [b1_pin_name $iterm]
    }
  }

  foreach {target ref} $moves {
    set slash [string last / $target]
    set inst [$block findInst [string range $target 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "b1: no instance for $target"
    }
    set iterm [$inst findITerm [string range $target [expr {$slash + 1}] end]]
    b1_touch [$iterm getNet] lose
    set net [b1_net $ref]
    $iterm disconnect
    $iterm connect $net
    b1_touch $net gain [b1_pin_name $iterm]
  }
}

# SPARE BUFFERS
# Loads farther than the reach from their driver get a chain of spare
# buffers, the first beside the driver and one every reach after it, so that
# the long wire keeps the slew limit.
proc b1_buffer_far {net reach} {
  set block [ord::get_db_block]
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [b1_location [$driver getInst]] dx dy
  set fx 0.0
  set fy 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [b1_location [$iterm getInst]] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far $iterm
      set fx [expr {$fx + $x}]
      set fy [expr {$fy + $y}]
    }
  }
  if {[llength $far] == 0} {
    return
  }
  set fx [expr {$fx / [llength $far]}]
  set fy [expr {$fy / [llength $far]}]
  set stages [expr {int(ceil((abs($fx - $dx) + abs($fy - $dy)) / $reach))}]
  set from $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage - 1) / $stages}]
    set x [expr {$dx + $share * ($fx - $dx)}]
    set y [expr {$dy + $share * ($fy - $dy)}]
    set group [b1_nearest_group $x $y {bufx4 1}]
    set inst [b1_take $group bufx4]
    set name "[$net getName]_far$stage"
    set to [odb::dbNet_create $block $name]
    set input [$inst findITerm A]
    b1_touch [$input getNet] lose
    $input disconnect
    $input connect $from
    b1_touch $from gain [b1_pin_name $input]
    [$inst findITerm Y] connect $to
    b1_touch $to new
    lappend ::used [list [$inst getName] $name bufx4]
    set from $to
  }
  foreach iterm $far {
    b1_touch [$iterm getNet] lose
    $iterm disconnect
    $iterm connect $from
  }
  utl::report [format "b1: %s buffered towards (%.1f, %.1f) um, %d loads, %d spare buffers" \
    [$net getName] $fx $fy [llength $far] $stages]
}

# HOLD
# An end of the change under the hold margin at FF gets a spare buffer in
# front of it, taken from the group nearest to it. Scan inputs behind a used
# flop keep the stitch that they had.
proc b1_hold_ends {margin} {
  set pins {}
  foreach record $::used {
    set inst [[ord::get_db_block] findInst [lindex $record 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set ends {}
  foreach path [find_timing_paths -path_delay min -through [get_pins $pins] -scenes fast \
      -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend ends [get_full_name $pin] [get_property $path slack]
    }
  }
  return $ends
}

proc b1_hold_buffer {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  lassign [b1_location $inst] x y
  set group [b1_nearest_group $x $y {bufx2 1}]
  set buffer [b1_take $group bufx2]
  set net [$iterm getNet]
  set to [odb::dbNet_create $block "[$net getName]_hold_[$buffer getName]"]
  set input [$buffer findITerm A]
  b1_touch [$input getNet] lose
  $input disconnect
  b1_touch $net lose
  $input connect $net
  [$buffer findITerm Y] connect $to
  $iterm disconnect
  $iterm connect $to
  b1_touch $to new
  lappend ::used [list [$buffer getName] "hold for $pin_name" bufx2]
}

# MARGINS
proc b1_margins {label} {
  foreach scene {slow fast} {
    set setup [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
    set ends [find_timing_paths -path_delay min -slack_max 0 -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
    utl::report [format "b1 %s: %s: setup slack %.1f ps, hold slack %.1f ps, %d hold ends under the uncertainty" \
      $label $scene [get_property $setup slack] [get_property $hold slack] [llength $ends]]
  }
}
b1_margins before

# CHANGE
set taken {}
foreach {label gates moves} $b1_clusters {
  b1_cluster $label $gates
}
foreach {label gates moves} $b1_clusters {
  b1_connect $gates $moves
}
dict for {name net} $new_nets {
  b1_buffer_far $net $b1_buffer_reach
}

# HOLD ROUNDS
# On placement estimates, each end of the change under the margin gets a
# spare buffer, for at most two rounds.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set ends [b1_hold_ends $b1_hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  foreach {pin slack} $ends {
    utl::report [format "b1: round %d: hold at %s %.1f ps on estimates, buffered" $round $pin $slack]
    b1_hold_buffer $pin
  }
}

# NETS TO ROUTE
# New nets and nets that lose a pin are routed again, and lose their wires
# here. A net that only gains pins keeps its wires: its new pins and the
# existing pin nearest to them form a branch that is routed on its own. The
# anchor's box is written with it: the via that reaches that pin now is left
# out of the scratch layout, so that the branch can reach the pin too
# (eco/b1_settings.tcl).
proc b1_wire_layers {net} {
  set layers {}
  if {[$net getWire] eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      foreach box [[$decoder getTechVia] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
# A pin with an M2 shape (a scan flop's SI, for one) can be reached at
# several points along it. Its held via is hidden from the branch, which
# then reaches the pin at another point, and the two via stacks stand
# closer than the cut spacing (a V3 fault in release 1.3's first B1). Such
# pins anchor no branch.
proc b1_pin_on_m2 {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
        return 1
      }
    }
  }
  return 0
}

set top_metal [string range [lindex [split $b1_signal_layers -] 1] 1 end]
set reroute {}
set branches {}
set candidates {}
dict for {name change} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {$change ne "gain"} {
    lappend reroute $name
    continue
  }
  set upper 0
  foreach layer [b1_wire_layers $net] {
    if {[regexp {^[MV](\d+)$} $layer all level] && $level >= $top_metal && $layer ne "M$top_metal"} {
      set upper 1
    }
  }
  set pins [lsort -unique [dict get $gained $name]]
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [b1_location [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set sx [expr {$sx / [llength $pins]}]
  set sy [expr {$sy / [llength $pins]}]
  set anchor ""
  set best 1e30
  foreach iterm [$net getITerms] {
    set pin [b1_pin_name $iterm]
    if {$pin in $pins || [b1_pin_on_m2 $iterm]} {
      continue
    }
    lassign [b1_location [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best} {
      set anchor $pin
      set best $distance
    }
  }
  if {$anchor eq ""} {
    error "b1: $name has no pin to anchor its branch"
  }
  set slash [string last / $anchor]
  set box [[[$block findInst [string range $anchor 0 [expr {$slash - 1}]]] findITerm [string range $anchor [expr {$slash + 1}] end]] getBBox]
  lappend candidates [list $name $upper $anchor [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins]
}
# A branch's anchor must lie at least b1_anchor_gap from every other
# branch's anchor, since the scratch layout hides the wires at each anchor
# from the other branches. A tapped net whose anchor is too near one taken
# already is routed again whole, unless its wires reach above the change's
# layers, so that of two near anchors one keeps its wires.
set gap [expr {round($b1_anchor_gap * [$block getDbUnitsPerMicron])}]
foreach candidate $candidates {
  lassign $candidate name upper anchor x1 y1 x2 y2 pins
  set near 0
  foreach other $branches {
    lassign $other other_name - ox1 oy1 ox2 oy2
    if {$ox1 < $x2 + $gap && $x1 < $ox2 + $gap && $oy1 < $y2 + $gap && $y1 < $oy2 + $gap} {
      set near 1
    }
  }
  if {$near && !$upper} {
    lappend reroute $name
    continue
  }
  lappend branches [list $name $anchor $x1 $y1 $x2 $y2 {*}$pins]
}
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $out/reroute.txt w]
puts $channel [join $reroute \n]
close $channel
set channel [open $out/branches.tsv w]
foreach branch $branches {
  puts $channel [join $branch \t]
}
close $channel
utl::report "b1: [llength $reroute] nets to route, [llength $branches] nets to branch"

# CHECK
# Only connections may change: every cell keeps its master, place and
# orientation, and no cell is added or removed.
set changed 0
set back {}
dict for {old new} $renamed {
  dict set back $new $old
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $back $name]} {
    set name [dict get $back $name]
  }
  if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start]} {
  error "b1: $changed cells changed, [expr {[llength [$block getInsts]] - [dict size $start]}] more cells than at the start"
}
foreach record [lsort -index 0 $used] {
  utl::report "b1: spare [lindex $record 0] ([lindex $record 2]) is [lindex $record 1]"
}
utl::report "b1: [llength $used] spares used, [expr {[llength $reroute] + [llength $branches]}] nets routed again"
dict for {name change} $touched {
  utl::report "b1: net $name: $change"
}

# RESULTS
# The layout with the change connected and the changed nets' old wires
# gone, for the scratch routing
write_def $out/patched.def
write_verilog -remove_cells $filler_cells $out/hpe.v
