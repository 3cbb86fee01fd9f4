# release 1.2: the release 1.0 top with spare cells in the spine and channels

# floorplan: release 1.0's pins, box for box
set pin_list flow/huila_dpd.pins

# spare modules over the spine's rows, each in one flavour, the flavours in a checkerboard
set spare_module {INVx1 INVx3 BUFx2 BUFx4f NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 AO22x1 AO222x2 XOR2x1 XNOR2x1 SDFHx1}
set spare_flavours {L SL}
set spare_pitch 66
set spare_reach 0
set spare_tie_fanout 24
set spare_groups {}

# placement and clock tree
# with spares in the spine, a first run (x01) missed by 10.3 ps on the router
# streams' sums, launched from registers clocked late on the tree, so both
# repairs keep a margin as the speed grade's top does
set setup_margin 30
set tree_setup_margin 20
