# REPAIR
set eco_slew_margin 10 ;# percent of 100 ps, to 90 ps
# A hold margin just under zero repairs the ends that miss the 10 ps
# uncertainty and pads no others: padding the ends that meet it narrowly took
# over 3,000 buffers on the first revision.
set eco_hold_margin -0.01 ;# ps
