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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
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
