source flow/common.tcl
set ::clock_tree_built 1

# the routed base revision
set eco_results $results
set results $::env(BASE)
load_design final
set results $eco_results

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
set_dont_use $::env(DONT_USE)

# pins and places of every signal net, to find the wires that the change breaks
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

# repair in the layout may rename a sum's net, so a sum is found by its driver
source $::env(SUM_DRIVERS)
proc sum_net {name} {
    lassign [dict get $::sum_drivers $name] cell pin
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "no cell $cell, which drives $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$cell/$pin drives nothing"
    }
    return $net
}

# the inverted output of a register, which holds the register's value
proc register_output {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "register $name drives nothing"
    }
    return $net
}

proc add_cell {master name pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot add $name ($master)"
    }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# move every load of a net to a new net, which the new cell then drives
proc split_loads {net name} {
    set block [ord::get_db_block]
    set new [odb::dbNet_create $block $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        $iterm disconnect
        $iterm connect $new
    }
    foreach bterm [$net getBTerms] {
        error "sum net [$net getName] reaches a port"
    }
    return $new
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "net [$net getName] has no driver"
}

set before [net_pins]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# saturation of each 14-bit sum: the sum's sign bit, and the registered signs
# of entry and correction, which the registers give inverted (QN), tell a
# positive overflow (both signs 0, sum 1) from a negative one (both 1, sum 0)
set added {}
foreach tap {0 1} {
    foreach port {lo hi} {
        foreach part {0 1} {
            set lane [expr {($port eq "lo" ? 0 : 2) + $part}]
            set top [expr {14 * $part + 13}]
            set prefix "g_tap\[$tap\].u_table"
            set stem "eco_saturate_${tap}_${port}_${part}"
            set entry_sign_n [register_output "$prefix.ahead_$port\[$top\]\$_DFF_P_"]
            set delta_sign_n [register_output "u_adapt.g_tap\[$tap\].delta_f6\[$lane\]\[13\]\$_DFF_P_"]
            set sum_sign [sum_net "$prefix.sum_$port\[$top\]"]
            set place [driver_location $sum_sign]

            set positive [odb::dbNet_create $block "${stem}_positive"]
            set positive_n [odb::dbNet_create $block "${stem}_positive_n"]
            set negative [odb::dbNet_create $block "${stem}_negative"]
            set negative_n [odb::dbNet_create $block "${stem}_negative_n"]
            set signs [dict create A $entry_sign_n B $delta_sign_n C $sum_sign]
            lappend added [add_cell AND3x4_ASAP7_75t_L ${stem}_and [dict merge $signs [dict create Y $positive]]]
            lappend added [add_cell NAND3x1_ASAP7_75t_L ${stem}_nand [dict merge $signs [dict create Y $positive_n]]]
            lappend added [add_cell NOR3x1_ASAP7_75t_L ${stem}_nor [dict merge $signs [dict create Y $negative]]]
            lappend added [add_cell OR3x4_ASAP7_75t_L ${stem}_or [dict merge $signs [dict create Y $negative_n]]]

            # bits below the sign are forced to 1 on a positive and to 0 on a negative overflow
            for {set bit [expr {14 * $part}]} {$bit < $top} {incr bit} {
                set sum [sum_net "$prefix.sum_$port\[$bit\]"]
                set saturated [split_loads $sum "${stem}_bit$bit"]
                lappend added [add_cell OA21x2_ASAP7_75t_L ${stem}_bit$bit [dict create A1 $sum A2 $positive B $negative_n Y $saturated]]
            }

            # the sign is forced to 0 on a positive and to 1 on a negative overflow
            set saturated [split_loads $sum_sign "${stem}_bit$top"]
            foreach cell {and nand nor or} {
                set iterm [[$block findInst ${stem}_$cell] findITerm C]
                $iterm disconnect
                $iterm connect $sum_sign
            }
            lappend added [add_cell OA21x2_ASAP7_75t_L ${stem}_bit$top [dict create A1 $sum_sign A2 $negative B $positive_n Y $saturated]]

            foreach inst [lrange $added end-17 end] {
                $inst setLocation {*}$place
                $inst setPlacementStatus PLACED
            }
        }
    }
}
global_connect
puts "eco cells added [llength $added]"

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
check_placement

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

# the database and DEF go out before extraction, which drops the router's patches
report_stage eco
save_stage final
write_verilog $results/final.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/final.timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/final.timing
report_stage final
set out [open $results/final.rpt a]
puts $out [report_port_skew]
close $out
