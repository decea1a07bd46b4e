# Options of the place-and-route tool beyond OpenROAD's commands, which the
# layout stages take from here by name.

# CLOCK TREE
# The tree builder spends skew on timing unless a bound is given.
# Leaves aim at the slew given, which sets how many sinks each drives.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_leaf_slew]

# HOLD REPAIR
# Hold repair aims at the margin of the settings and keeps nothing in hand
# beyond it at ends that already meet it.
set hold_repair_options [list -hold_missed_only]
