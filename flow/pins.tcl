# PIN SIDES
# Ingress on the west edge, egress on the east edge, and the ring, scan,
# clock and reset ports on the south edge, with the clock near the middle.
set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[string match in_* $name]} {
    lappend west_pins $name
  } elseif {[string match out_* $name]} {
    lappend east_pins $name
  } elseif {$name ne "clk"} {
    lappend south_pins $name
  }
}
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set_io_pin_constraint -region left:* -pin_names $west_pins
set_io_pin_constraint -region right:* -pin_names $east_pins
set_io_pin_constraint -region bottom:* -pin_names $south_pins
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {0.45 * $die_width}] [expr {0.55 * $die_width}]] -pin_names clk

# Edge spans behind a memory that touches the core edge get no pins.
set excluded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / $dbu - $macro_halo}]
  set x2 [expr {[$box xMax] / $dbu + $macro_halo}]
  set y1 [expr {[$box yMin] / $dbu - $macro_halo}]
  set y2 [expr {[$box yMax] / $dbu + $macro_halo}]
  if {$x1 < $core_margin} {
    lappend excluded -exclude [format "left:%.2f-%.2f" $y1 $y2]
  }
  if {$x2 > $die_width - $core_margin} {
    lappend excluded -exclude [format "right:%.2f-%.2f" $y1 $y2]
  }
  if {$y1 < $core_margin} {
    lappend excluded -exclude [format "bottom:%.2f-%.2f" $x1 $x2]
  }
}
place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_south {*}$excluded
