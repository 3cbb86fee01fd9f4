# floorplan
set pin_list flow/huila_dpd.pins

# placement and clock tree
# the top's worst paths start at registers clocked late on the tree, and the
# routed layout came out 20 ps under the slack at global route, so both
# repairs keep a margin
set setup_margin 55
set tree_setup_margin 30
