source flow/common.tcl
set ::clock_tree_built 1
load_design cts

set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $::env(DONT_USE)

global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_first

# repair on global routes, rerouting what moved
bound_loop
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt
free_loop

# the technology has no antenna rules yet, so this stops only if a later kit adds some
if {[check_antennas -report_file $results/antenna.rpt] > 0} {
    error "antenna violations on global routes"
}

global_connect
check_supplies
check_placement
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/global_route.timing
report_stage global_route
save_stage global_route
