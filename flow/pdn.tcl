# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's
# supply pins for the M8 grid above. M6 is the only horizontal layer over the
# memory columns, where the bank buses cross, so its straps are as far apart
# as the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
set supply_pitch 10.8
set supply_offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $supply_pitch -offset $supply_offset

# CORNER MEMORY FEEDS
# The 128x64 memories in the north corners are 21.6 um tall and cross only
# one M8 feed row of each net. With the regular M7 pitch, the whole current
# of a corner memory rose through one M6 strap and one V6 stack into a
# single feed point. An extra M7 pair halfway between two regular pairs,
# wherever it lies fully over such a memory, splits that current between
# more feed points. A core grid has no partial stripes, so these pairs run
# the core's full height.
set core_west [microns [[$block getCoreArea] xMin]]
set pair_width [expr {2 * 0.544 + 0.128}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[microns [$box xMin]] - $core_west}]
  set east [expr {[microns [$box xMax]] - $core_west}]
  for {set x [expr {$supply_offset + $supply_pitch / 2}]} {$x < $east} {set x [expr {$x + $supply_pitch}]} {
    if {$x - 0.272 >= $west && $x - 0.272 + $pair_width <= $east} {
      add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $supply_pitch -offset $x -number_of_straps 1
      utl::report "pdn: extra M7 pair at [format %.2f [expr {$x + $core_west}]] um over [$inst getName]"
    }
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array spaces its cuts 34 nm apart, under the 45 nm rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MEMORY GRID
# The memories' supply pins are M4 bars 0.768 um apart across the whole
# width. M5 straps every 1.08 um tap every bar several times, so that a bar
# carries its current less than 0.6 um and each M6 strap over the memory
# takes it up through many vias instead of one or two. The grid ends at the
# memory's edge: over the placement halo its straps would cut the vias of the
# row beside the delay buffer. M6 straps of the memory grid would replace
# the core's over the memory and end at its edge, which left the north-east
# memory with one M7 strap of each net and a larger drop.
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
