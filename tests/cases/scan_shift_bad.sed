# One flop loses its stitch: its scan input is tied low.
/^ *SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]* \\bus_res_data\[100\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
