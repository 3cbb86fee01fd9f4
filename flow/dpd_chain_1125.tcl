# the grade keeps no reserve for the saturating accumulate, so the entry
# update loop closes like every other path. A saturating part at this grade is
# a new build from the patched RTL.
set loop_slack 0

# floorplan
set pin_list flow/dpd_chain.pins

# clock tree
set launch_swap_margin 25
