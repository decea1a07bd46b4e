# SECOND REVISION
# Read after the first revision's constraints of either mode: aging margins
# for hold and slew, and nothing else changed.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
