source flow/common.tcl
load_design scan_swap

set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $::env(DONT_USE)

global_placement -timing_driven -density $place_density

report_stage global_place
save_stage global_place
