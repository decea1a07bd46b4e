# ROUTE AND REPAIR
# The change's new wires are routed on M2 to M4 alone, to keep the changed
# masks few (its M1-M2 vias land inside the cells' M1 pins). A net routed
# again whole also loses its old wires, which can lie higher, so on this
# layout the change draws on M2 to M6 and V1 to V5. With a spare buffer at
# least every 60 um on the long connection, its ends' slack with new wires
# on M2 to M4 came within 2 ps of that with new wires on M2 to M6 or M2 to
# M5. At 70 um the engine's 135 um from the configuration registers to the
# modifier take two buffers, not three, and one net less.
set b1_signal_layers M2-M4
set b1_buffer_reach 70 ;# um from a driver to a load before a spare buffer
set b1_hold_margin 5 ;# ps past the 10 ps uncertainty, at FF

# TAPPED NETS
# A net that the change only taps keeps its wires and gains a branch from
# its nearest pin, routed in the scratch layout with the wires at that pin
# left out (eco/b1.tcl). Sign-off's routing check of the first such B1
# found the branches' vias doubled on the anchor pins (7 cut shorts), so the
# splice leaves out a branch's via where the net has the same via already;
# and where two anchors were pins of one cell, a branch ran over the other
# net's hidden wire (2 shorts, 3 end-of-line faults). So a tapped net whose
# anchor lies within b1_anchor_gap of another's is routed again whole,
# unless its wires reach above the change's layers. Routing every tapped net
# whole took six nets' wires off M5 to M7, and removed an M1-M2 via that
# reaches past its pin, which changes M1.
set b1_anchor_gap 1.0 ;# um
