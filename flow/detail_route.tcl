source flow/common.tcl
set ::clock_tree_built 1
load_design global_route

set_routing_layers -signal $routing_layers -clock $routing_layers
lassign [split $routing_layers -] bottom_layer top_layer

detailed_route -output_drc $results/detail_route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [set drc [open $results/detail_route.drc]]][close $drc]]]
puts "router violations $violations"
if {$violations > 0} {
    error "$violations routing violations left"
}

# fill after routing, so that fillers never stand in the router's way
filler_placement $filler_cells
global_connect
check_supplies
check_placement

estimate_parasitics -global_routing
report_stage detail_route
save_stage detail_route
