# REPAIR
set eco_slew_margin 10 ;# percent of 100 ps, to 90 ps
# Hold is repaired to 5 ps past the 10 ps uncertainty on the change order's
# own extraction, so that sign-off finds at least 2 ps. Ends that already
# meet the margin are not padded: padding the ends that meet the uncertainty
# narrowly took over 3,000 buffers on the first revision.
set eco_hold_margin 5 ;# ps
