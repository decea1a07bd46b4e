# ROUTE AND REPAIR
# The change is routed on M2 to M4 alone, so that it changes the masks of
# M2 to M4 and V1 to V3, and no others (its M1-M2 vias land inside the
# cells' M1 pins). With a spare buffer at least every 60 um on the long
# connection, its ends' slack on M2 to M4 came within 2 ps of that on M2 to
# M6 or M2 to M5, which change four or two masks more.
set b1_signal_layers M2-M4
set b1_buffer_reach 60 ;# um from a driver to a load before a spare buffer
set b1_hold_margin 5 ;# ps past the 10 ps uncertainty, at FF
