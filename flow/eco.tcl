source flow/common.tcl
set ::clock_tree_built 1
load_design detail_route

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
set_dont_use $::env(DONT_USE)

# pins and places of every signal net, to find the wires that the repair breaks
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# hold misses that only the extracted wires show
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
if {[info exists slvt_recovery_margin]} {
    recover_slvt $slvt_recovery_margin
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/eco_before.timing
set before [net_pins]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin

# ends that the repair leaves under the margin (RSZ-0064) get a buffer of
# their own at the pin, one round at a time
if {[info exists eco_hold_pin_buffer]} {
    for {set round 0} {$round < 4} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max [expr {$eco_hold_margin - 0.5}] -group_path_count 20 -endpoint_path_count 1]
        if {![llength $ends]} {
            break
        }
        foreach end $ends {
            set pin [get_property $end endpoint]
            set name [get_full_name $pin]
            insert_buffer -buffer_cell $eco_hold_pin_buffer -load_pins [get_pins $name] \
                -buffer_name hold_pin_${round} -net_name hold_pin_net_${round}
            puts "hold buffer at $name, [format %.1f [get_property $end slack]] ps before"
        }
        estimate_parasitics -global_routing
    }
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# reroute every net whose pins changed
set after [net_pins]
set rerouted 0
dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco nets rerouted $rerouted"
global_route -end_incremental

detailed_route -output_drc $results/eco.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [set drc [open $results/eco.drc]]][close $drc]]]
puts "router violations $violations"
if {$violations > 0} {
    error "$violations routing violations left"
}

filler_placement $filler_cells
global_connect
check_supplies
check_placement

estimate_parasitics -global_routing
report_stage eco
save_stage eco
