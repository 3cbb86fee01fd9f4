source flow/common.tcl
load_design scan_stitch

set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# electrical repair, scan_en tree included
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

global_connect
check_supplies
check_endpoints

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/detail_place.timing
report_stage detail_place
save_stage detail_place
write_verilog $results/detail_place.v
