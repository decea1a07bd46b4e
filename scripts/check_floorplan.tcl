source flow/settings.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $lef_dir/$memory.lef
}
read_def $::env(CHECK_DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc check {ok item {detail ""}} {
  if {$ok} {
    puts "PASS $item"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc level {layer} {
  [$::tech findLayer $layer] getRoutingLevel
}

# TARGETS
# The specification's floorplan: 60% at the floorplan and room for repair
# and the tree after placement, 1.3:1 east to west, eight chains. The top
# layers come from the locked limits.
set limits [read [open signoff/hpe.limits.toml]]
regexp {top_layer *= *"(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer *= *"(M[0-9])"} $limits -> top_supply_layer
set target_utilization 0.60
set most_utilization 0.72
set target_aspect 1.3
set target_chains 8

# SETTINGS
check [expr {$core_utilization == $target_utilization}] "settings: utilization" "$core_utilization"
check [expr {$core_aspect == $target_aspect}] "settings: aspect" "$core_aspect"
check [expr {$scan_chains == $target_chains}] "settings: scan chains" "$scan_chains"
lassign [split $signal_layers -] lowest highest
check [expr {$lowest eq "M2" && $highest eq $top_layer}] "settings: signal layers" "$signal_layers, not M2-$top_layer"
lassign [split $clock_layers -] clock_lowest clock_highest
check [expr {[level $clock_lowest] >= [level $lowest] && [level $clock_highest] <= [level $highest]}] \
  "settings: clock layers" "$clock_layers outside $signal_layers"

# OUTLINE
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - $target_aspect) < 0.02}] "outline: aspect" [format "%.3f" $aspect]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
check [expr {$utilization > $target_utilization - 0.01 && $utilization < $most_utilization}] \
  "outline: utilization [format %.1f%% [expr {100 * $utilization}]]" "outside [expr {100 * $target_utilization - 1}]% to [expr {100 * $most_utilization}]%"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] > 0}] "macros: found [llength $macros]" "none"

# Placed cells by 10 um column, so that each keep-out looks at its neighbours only.
set bucket [expr {round(10 * $dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend columns [expr {[$box xMin] / $bucket}] $inst
}
proc cells_in {box} {
  set found {}
  for {set column [expr {[$box xMin] / $::bucket - 1}]} {$column <= [$box xMax] / $::bucket} {incr column} {
    if {![dict exists $::columns $column]} {
      continue
    }
    foreach inst [dict get $::columns $column] {
      if {[overlaps [$inst getBBox] $box]} {
        lappend found $inst
      }
    }
  }
  return $found
}

set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] in {R0 MY}}] "macros: $name orientation" [$inst getOrient]
  check [expr {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"}] "macros: $name fixed" [$inst getPlacementStatus]
  check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "macros: $name inside the core"
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set rows [lmap row [$block getRows] { expr {[overlaps [$row getBBox] $keep_out] ? [$row getName] : [continue]} }]
  check [expr {[llength $rows] == 0}] "macros: $name halo free of rows" "[llength $rows] rows"
  set cells [lmap cell [cells_in $keep_out] { $cell getName }]
  check [expr {[llength $cells] == 0}] "macros: $name halo free of cells" "[llength $cells] cells, such as [lindex $cells 0]"
}

# KEEP-OUTS
# The channels between bank columns hold only buffers, inverters and taps.
# The soft strips at the core memories' pin edge only steer the global
# placer, so their cells are counted and not judged.
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set cells [cells_in $box]
    set buffers [llength [lmap inst $cells { expr {[regexp {^(BUF|INV|HB|CKINV|TAPCELL)} [[$inst getMaster] getName]] ? 1 : [continue]} }]]
    puts [format "INFO keep-outs: soft strip at %.1f um holds %d cells, %d of them buffers, inverters or taps" \
      [expr {[$box xMin] / $dbu}] [llength $cells] $buffers]
    continue
  }
  incr channels
  set box [$blockage getBBox]
  set others {}
  foreach inst [cells_in $box] {
    if {![regexp {^(BUF|INV|HB|CKINV|TAPCELL)} [[$inst getMaster] getName]]} {
      lappend others [$inst getName]
    }
  }
  check [expr {[llength $others] == 0}] "keep-outs: channel at [format %.1f [expr {[$box xMin] / $dbu}]] um holds only buffers" \
    "[llength $others] other cells, such as [lindex $others 0]"
}
check [expr {$channels >= 2}] "keep-outs: $channels channels" "fewer than the two flow-table channels"

# PINS
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set want [expr {[string match in_* $name] ? "west" : [string match out_* $name] ? "east" : "south"}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    check 0 "pins: $name placed"
    continue
  }
  set side ""
  foreach shape [[lindex $pins 0] getBoxes] {
    set layer [[$shape getTechLayer] getName]
    if {[$shape xMin] == [$die xMin]} { set side west }
    if {[$shape xMax] == [$die xMax]} { set side east }
    if {[$shape yMin] == [$die yMin]} { set side south }
    if {[$shape yMax] == [$die yMax]} { set side north }
  }
  if {$side ne $want} {
    check 0 "pins: $name side" "on the [expr {$side eq "" ? "inside" : $side}] edge, not the $want"
  }
  if {[level $layer] < [level $lowest] || [level $layer] > [level $highest]} {
    check 0 "pins: $name layer" "$layer outside $signal_layers"
  }
}
check 1 "pins: sides and layers checked"

# SUPPLY
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[level $layer] > [level $top_supply_layer]} {
        check 0 "supply: [$net getName] layer" "$layer above $top_supply_layer"
        break
      }
    }
  }
}
check 1 "supply: layers checked"

# SCAN
# Each chain runs from scan_in[k] through SI and QN to scan_out[k], through
# buffers and inverters. Chain 7 holds the ring_clk flops alone, and no chain ends on
# a synchronizer's first stage.
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set found [concat $found [sinks [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
proc clock_port {net} {
  if {[dict exists $::clock_ports $net]} {
    return [dict get $::clock_ports $net]
  }
  set port [clock_trace $net]
  dict set ::clock_ports $net $port
  return $port
}
set clock_ports {}
proc clock_trace {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[$inst findITerm $pin] ne "NULL"} {
          set next [[$inst findITerm $pin] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# The clk reset synchronizer's three flops have a clear, which no scan flop
# of the kit has, and stay out of the chains.
set scan_flops 0
set plain_flops 0
set clear_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFFASRHQN* $master] && [string match {u_clk_reset.g_clear.stages*} [$inst getName]]} {
    incr clear_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
check [expr {$plain_flops == 0 && $clear_flops == 3}] "scan: every flop is a scan flop but the reset synchronizer's three" \
  "$plain_flops others are not, and $clear_flops flops with a clear"
set chained 0
set chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    check 0 "scan: chain $chain" "no port scan_in\[$chain\]"
    continue
  }
  set net [$start getNet]
  set flops {}
  set problem ""
  while {1} {
    set next [sinks $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        set problem "ends at [$next getName]"
      }
      break
    }
    set flop [$next getInst]
    if {[llength $flops] > $scan_flops} {
      set problem "loops"
      break
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$problem eq ""} {
    set clocks [lsort -unique [lmap flop $flops { clock_port [[$flop findITerm CLK] getNet] }]]
    set want [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    if {$clocks ne $want} {
      set problem "clocks {$clocks}, not $want"
    } elseif {[regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [[lindex $flops end] getName]]} {
      set problem "ends on the synchronizer stage [[lindex $flops end] getName]"
    }
  }
  check [expr {$problem eq ""}] "scan: chain $chain, [llength $flops] flops" $problem
  if {$problem eq ""} {
    incr chains
    incr chained [llength $flops]
  }
}
check [expr {$chains == $target_chains && $chained == $scan_flops}] "scan: $chains chains hold $chained of $scan_flops flops"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
