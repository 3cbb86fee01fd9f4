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

# the sums keep their names through synthesis and repair, though repair may
# remap the gate that drives one, and the layout marks them dont-touch
proc sum_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    $net setDoNotTouch 0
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
            set first [llength $added]

            # overflow terms from the registered signs alone, ready long before the sum
            set both_positive [odb::dbNet_create $block "${stem}_both_positive"]
            set both_positive_n [odb::dbNet_create $block "${stem}_both_positive_n"]
            set both_negative [odb::dbNet_create $block "${stem}_both_negative"]
            set both_negative_n [odb::dbNet_create $block "${stem}_both_negative_n"]
            set signs [dict create A $entry_sign_n B $delta_sign_n]
            lappend added [add_cell AND2x2_ASAP7_75t_R ${stem}_and [dict merge $signs [dict create Y $both_positive]]]
            lappend added [add_cell NAND2x1_ASAP7_75t_R ${stem}_nand [dict merge $signs [dict create Y $both_positive_n]]]
            lappend added [add_cell NOR2x1_ASAP7_75t_R ${stem}_nor [dict merge $signs [dict create Y $both_negative]]]
            lappend added [add_cell OR2x2_ASAP7_75t_R ${stem}_or [dict merge $signs [dict create Y $both_negative_n]]]

            # the sum's sign arrives last, so it passes one buffer and one gate
            set saturated_sign [split_loads $sum_sign "${stem}_out$top"]
            set sign [odb::dbNet_create $block "${stem}_sign_buffered"]
            lappend added [add_cell BUFx6f_ASAP7_75t_SL ${stem}_sign [dict create A $sum_sign Y $sign]]

            # bit = sum.!both_negative + sum.sign + sign.both_positive: all ones on a
            # positive overflow, all zeros on a negative one, the sum otherwise
            for {set bit [expr {14 * $part}]} {$bit < $top} {incr bit} {
                set sum [sum_net "$prefix.sum_$port\[$bit\]"]
                set saturated [split_loads $sum "${stem}_out$bit"]
                lappend added [add_cell AO222x2_ASAP7_75t_SL ${stem}_bit$bit \
                    [dict create A1 $sum A2 $both_negative_n B1 $sum B2 $sign C1 $sign C2 $both_positive Y $saturated]]
            }

            # sign = both_negative + sign.!both_positive
            lappend added [add_cell AO21x2_ASAP7_75t_SL ${stem}_bit$top \
                [dict create A1 $sign A2 $both_positive_n B $both_negative Y $saturated_sign]]

            foreach inst [lrange $added $first end] {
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

save_stage eco_route

# the sums' lower bits now wait for the sign, and the gates after them were
# sized for an early bit. Gates on failing paths take the SLVT flavour, whose
# layout differs only in the threshold implant, so no wire changes. The list
# is written here and applied to the routed database by the next step, since
# the extraction below changes the database in memory.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set swaps [dict create]
set swap_margin 10
proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster]} {
        return ""
    }
    set master [[ord::get_db] findMaster $faster]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}
foreach registers {0 1} {
    for {set round 0} {$round < 8} {incr round} {
        set changed 0
        set ends [find_timing_paths -path_delay max -slack_max $swap_margin -group_path_count 5000 -endpoint_path_count 1]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set name [get_full_name [get_cells -of_objects $pin]]
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [string match clk* $name]} {
                    continue
                }
                set kind [[$inst getMaster] getName]
                if {[string match ICG* $kind] || ([string match SDF* $kind] && !$registers)} {
                    continue
                }
                set master [faster_master $inst]
                if {$master eq ""} {
                    continue
                }
                $inst swapMaster $master
                dict set swaps $name [$master getName]
                incr changed
            }
        }
        puts "swap round $registers.$round: [llength $ends] endpoints under $swap_margin ps, $changed cells swapped"
        if {$changed == 0} {
            break
        }
    }
}
puts "eco cells swapped [dict size $swaps]"
puts [format "setup_wns_ps %.1f after swaps" [worst_slack -max]]
puts [format "hold_wns_ps %.1f after swaps" [worst_slack -min]]
set out [open $results/vt_swaps.tcl w]
dict for {name master} $swaps {
    puts $out [list swap $name $master]
}
close $out
