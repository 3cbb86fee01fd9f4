/^  assign stall = /s/(is_set & (switch_q | busy))/(is_set \& busy)/
