# floorplan: release 1.0's pins, box for box, whatever the netlist
set pin_list flow/huila_dpd.pins
