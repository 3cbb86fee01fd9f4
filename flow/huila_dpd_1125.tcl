# floorplan
set pin_list flow/huila_dpd.pins
