# floorplan: release 1.0's pins, box for box, whatever the netlist
set pin_list flow/dpd_chain.pins

# the ECO finds every sum bit by its name, so repair may neither buffer a sum
# net nor merge it into a buffer's output
set eco_kept_nets_fixed 1
