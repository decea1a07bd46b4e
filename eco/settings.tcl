# REPAIR
set eco_slew_margin 10 ;# percent of 100 ps, to 90 ps
# Hold is repaired to 2 ps past the 10 ps uncertainty, for the change
# order's own extraction, whose hold slack lies within about 1 ps of
# sign-off's either way.
# Ends that already meet that are not padded: padding the ends that meet the
# uncertainty narrowly took over 3,000 buffers on the first revision.
set eco_hold_margin 2 ;# ps
