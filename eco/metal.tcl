source flow/common.tcl
set ::clock_tree_built 1

# The saturation's gates, as in the all-layer change, are taken from the
# nearest free spares, so that no cell is added, moved, resized or swapped and
# only the touched nets are routed again. With TRIAL=1 the same change times
# the base instead: cells on paths under the margin are swapped to SLVT in
# this copy and listed for the base's final stage.

set trial [expr {[info exists ::env(TRIAL)] && $::env(TRIAL) eq "1"}]
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "map"}]
set swap_margin 10

# the routed spared base, or this stage's routed change for the finish
if {$step eq "map"} {
    set metal_results $results
    set results $::env(BASE)
    load_design final
    set results $metal_results
} else {
    load_design metal_route
}

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers
lassign [split $routing_layers -] bottom_layer top_layer

# pins of every signal net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc sum_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    $net setDoNotTouch 0
    return $net
}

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

proc driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "net [$net getName] has no driver"
    }
    return [[$driver getInst] getLocation]
}

# free spares by master
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare* [$inst getName]] || [string match *_tie* [$inst getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output ne "" && [$output getNet] ne "NULL"} {
        continue
    }
    dict lappend free [[$inst getMaster] getName] $inst
}
puts "free spares: [join [lmap {master insts} $free {expr {"[llength $insts] $master"}}] {, }]"

# nearest free spare of a master
proc take_spare {master x y} {
    set candidates [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}]
    if {![llength $candidates]} {
        error "no free spare $master left"
    }
    set best ""
    set best_distance 0
    foreach inst $candidates {
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::free $master [lsearch -all -inline -exact -not $candidates $best]
    incr ::spare_distance $best_distance
    return $best
}
set spare_distance 0

# connect a spare
proc use_spare {inst pins} {
    $inst setDoNotTouch 0
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            set old [$iterm getNet]
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
    }
    lappend ::used $inst
}
set used {}

proc split_loads {net name} {
    set new [odb::dbNet_create [ord::get_db_block] $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        $iterm disconnect
        $iterm connect $new
    }
    if {[llength [$net getBTerms]]} {
        error "net [$net getName] reaches a port"
    }
    return $new
}

# route the touched nets again
proc reroute {before} {
    set block [ord::get_db_block]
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
    detailed_route -output_drc $::results/metal.drc -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read [set drc [open $::results/metal.drc]]][close $drc]]]
    puts "router violations $violations"
    if {$violations > 0} {
        error "$violations routing violations left"
    }
}

# no cell added, removed, moved or resized
proc check_cells {} {
    set changed 0
    set insts [[ord::get_db_block] getInsts]
    foreach inst $insts {
        set name [$inst getName]
        if {![dict exists $::places $name] ||
            [dict get $::places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            incr changed
        }
    }
    if {$changed || [llength $insts] != [dict size $::places]} {
        error "the metal change moved, added, removed or resized $changed cells"
    }
}

set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set_extraction_rules_file $platform/rcx_patterns.rules

if {$step eq "map"} {
    set before [net_pins]
    global_route -start_incremental

    # saturation of each 14-bit sum: the registered signs of entry and
    # correction (inverted, QN) and the sum's sign tell a positive overflow
    # (both signs 0, sum 1) from a negative one (both 1, sum 0)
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
                lassign [driver_location $sum_sign] x y

                # overflow terms from the registered signs
                set both_positive [odb::dbNet_create $block "${stem}_both_positive"]
                set both_positive_n [odb::dbNet_create $block "${stem}_both_positive_n"]
                set both_negative [odb::dbNet_create $block "${stem}_both_negative"]
                set both_negative_n [odb::dbNet_create $block "${stem}_both_negative_n"]
                use_spare [take_spare AND2x2_ASAP7_75t_L $x $y] [dict create A $entry_sign_n B $delta_sign_n Y $both_positive]
                use_spare [take_spare NAND2x1_ASAP7_75t_L $x $y] [dict create A $entry_sign_n B $delta_sign_n Y $both_positive_n]
                use_spare [take_spare NOR2x1_ASAP7_75t_L $x $y] [dict create A $entry_sign_n B $delta_sign_n Y $both_negative]
                use_spare [take_spare OR2x2_ASAP7_75t_L $x $y] [dict create A $entry_sign_n B $delta_sign_n Y $both_negative_n]

                # the late sum sign, buffered once
                set saturated_sign [split_loads $sum_sign "${stem}_out$top"]
                set sign [odb::dbNet_create $block "${stem}_sign_buffered"]
                use_spare [take_spare BUFx6f_ASAP7_75t_SL $x $y] [dict create A $sum_sign Y $sign]

                # bit = sum.!both_negative + sum.sign + sign.both_positive
                for {set bit [expr {14 * $part}]} {$bit < $top} {incr bit} {
                    set sum [sum_net "$prefix.sum_$port\[$bit\]"]
                    lassign [driver_location $sum] bx by
                    set saturated [split_loads $sum "${stem}_out$bit"]
                    use_spare [take_spare AO222x2_ASAP7_75t_SL $bx $by] \
                        [dict create A1 $sum A2 $both_negative_n B1 $sum B2 $sign C1 $sign C2 $both_positive Y $saturated]
                }

                # sign = both_negative + sign.!both_positive
                use_spare [take_spare AO21x2_ASAP7_75t_SL $x $y] \
                    [dict create A1 $sign A2 $both_positive_n B $both_negative Y $saturated_sign]
            }
        }
    }
    puts [format "eco spares used %d, mean distance from the driver %.1f um" [llength $used] \
        [expr {$spare_distance / double([llength $used]) / [$block getDbUnitsPerMicron]}]]
    reroute $before
    check_cells

    # the routed change goes out before extraction, which drops the router's patches
    if {!$trial} {
        save_stage metal_route
    }
    extract_parasitics -for_timing
    if {!$trial} {
        # hold misses for the finish
        set out [open $results/hold_ends.txt w]
        foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
            puts $out [get_full_name [get_property $end endpoint]]
        }
        close $out
        puts [format "setup_wns_ps %.1f, hold_wns_ps %.1f after the change" [worst_slack -max] [worst_slack -min]]
        exit
    }
} else {
    # finish: a spare BUFx2 in front of each hold miss
    set used {}
    set ends [split [string trim [read [set in [open $results/hold_ends.txt]]][close $in]] \n]
    set hold_buffers 0
    if {[llength $ends]} {
        set before [net_pins]
        global_route -start_incremental
        foreach name $ends {
            if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
                error "unreadable endpoint $name"
            }
            set inst [$block findInst $inst_name]
            set iterm [$inst findITerm $pin_name]
            set net [$iterm getNet]
            lassign [$inst getLocation] x y
            set buffer [take_spare BUFx2_ASAP7_75t_L $x $y]
            set delayed [odb::dbNet_create $block "eco_hold_$hold_buffers"]
            $iterm disconnect
            $iterm connect $delayed
            use_spare $buffer [dict create A $net Y $delayed]
            incr hold_buffers
        }
        reroute $before
}
puts "hold buffers from spares $hold_buffers"
check_cells
save_stage final
write_verilog $results/final.v
extract_parasitics -for_timing
}


set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "setup_wns_ps %.1f, hold_wns_ps %.1f on the extracted layout" $setup $hold]

# slack of the saturated paths
proc saturation_slack {} {
    set through [get_nets eco_saturate_*_out*]
    set setup [get_property [lindex [find_timing_paths -path_delay max -through $through] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -through $through] 0] slack]
    return [list $setup $hold]
}
lassign [saturation_slack] saturated_setup saturated_hold
puts [format "saturated paths: setup %.1f ps, hold %.1f ps" $saturated_setup $saturated_hold]

if {$trial} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/trial_before_swaps.timing
    report_checks -path_delay max -through [get_nets eco_saturate_*_out*] -group_path_count 5 -format full_clock_expanded > $results/trial_saturated.timing
    # cells on the paths under the margin take the SLVT flavour in this copy,
    # first gates and then registers, until no such path is left
    set swaps [dict create]
    proc faster_master {inst} {
        if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster]} {
            return ""
        }
        set master [[ord::get_db] findMaster $faster]
        return [expr {$master eq "NULL" ? "" : $master}]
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
            puts "trial swap round $registers.$round: [llength $ends] endpoints under $swap_margin ps, $changed cells swapped"
            if {$changed == 0} {
                break
            }
        }
    }
    set out [open $results/vt_swaps.tcl w]
    dict for {name master} $swaps {
        puts $out [list swap $name $master]
    }
    close $out
    set out [open $results/trial.rpt w]
    puts $out [format "trial_setup_wns_ps %.1f" $setup]
    puts $out [format "trial_saturated_setup_ps %.1f" $saturated_setup]
    puts $out [format "trial_saturated_hold_ps %.1f" $saturated_hold]
    puts $out [format "trial_hold_wns_ps %.1f" $hold]
    puts $out "trial_swaps [dict size $swaps]"
    puts $out [format "trial_setup_wns_after_swaps_ps %.1f" [worst_slack -max]]
    puts $out [format "trial_hold_wns_after_swaps_ps %.1f" [worst_slack -min]]
    lassign [saturation_slack] saturated_setup saturated_hold
    puts $out [format "trial_saturated_setup_after_swaps_ps %.1f" $saturated_setup]
    close $out
    puts [read [set in [open $results/trial.rpt]]][close $in]
    exit
}

# a setup or hold miss stops the stage
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/final.timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/final.timing
report_stage final
set out [open $results/final.rpt a]
puts $out "hold_buffers $hold_buffers"
puts $out [format "saturated_setup_ps %.1f" $saturated_setup]
puts $out [format "saturated_hold_ps %.1f" $saturated_hold]
puts $out [report_port_skew]
close $out
if {$setup < 0 || $hold < 0} {
    error [format "the metal revision misses timing: setup %.1f ps, hold %.1f ps" $setup $hold]
}
