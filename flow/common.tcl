set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

source flow/$level.tcl
if {[info exists ::env(EXTRA_SETTINGS)] && $::env(EXTRA_SETTINGS) ne ""} {
    source $::env(EXTRA_SETTINGS)
}
if {![info exists tree_setup_margin]} {
    set tree_setup_margin 0
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# slow corner only until the clock tree is built, fast as well for hold from then on
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc load_design {stage} {
    read_db $::results/$stage.odb
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
}

# queries in the constraints stop the run when they match nothing, because a
# warning alone lets a misspelt port go untimed.
proc read_constraints {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::strict_$query] eq ""} {
            rename ::$query ::strict_$query
            proc ::$query {args} [string map [list QUERY $query] {
                set found [::strict_QUERY {*}$args]
                if {[llength $found] == 0 && "-quiet" ni $args} {
                    error "constraint matches nothing: QUERY $args"
                }
                return $found
            }]
        }
    }
    read_sdc $::env(SDC)
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    check_endpoints
    if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
        error "constraints leave ports or clocks untimed"
    }
}

# scan inputs that are not stitched yet are the only endpoints allowed to stay untimed.
proc check_endpoints {} {
    sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set block [ord::get_db_block]
    set untimed {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        # an input that drives nothing has no path to time, whatever its reference pin
        set port [$block findBTerm $name]
        if {$port ne "NULL" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
            continue
        }
        if {[regexp {^(.*)/SI$} $name -> inst_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
                continue
            }
        }
        lappend untimed $name
    }
    if {[llength $untimed]} {
        puts [join [lrange $untimed 0 19] \n]
        error "unconstrained endpoints: [llength $untimed]"
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not on a supply net"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $::macro_orients} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "[llength $faults] macro placement faults"
    }
}

proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
}

proc report_stage {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
        incr cells
    }
    set out [open $::results/$stage.rpt w]
    puts $out "stage $stage"
    puts $out "instances $cells"
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
    puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
    if {[loop_slack] ne ""} {
        puts $out "loop_slack_ps [loop_slack]"
    }
    close $out
    puts [read [set in [open $::results/$stage.rpt]]][close $in]
}

# flip-flops that a port drives or that drive a port, through one buffer or inverter at most
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]] getNet]
            }
        }
        foreach other $nets {
            foreach iterm [$other getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {D QN}} {
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    dict values $found
}

# the loop's own bound is read by the flow alone, and taken off again before reports
proc bound_loop {} {
    if {![info exists ::loop_from]} {
        return
    }
    set period [get_property [get_clocks dpd_clk] period]
    set_max_delay [expr {$period - $::loop_slack}] -from [get_cells $::loop_from] -to [get_cells $::loop_to]
}

proc free_loop {} {
    if {[info exists ::loop_from]} {
        unset_path_exceptions -setup -from [get_cells $::loop_from] -to [get_cells $::loop_to]
    }
}

proc loop_slack {} {
    if {![info exists ::loop_from]} {
        return ""
    }
    set paths [find_timing_paths -path_delay max -from [get_cells $::loop_from] -to [get_cells $::loop_to]]
    format "%.1f" [get_property [lindex $paths 0] slack]
}

# spread of the port registers' clock arrival about the mean of all registers, at each corner
proc report_port_skew {} {
    set ports [lmap inst [port_registers] {expr {"[$inst getName]/CLK"}}]
    set lines {}
    dict for {corner pins} [::clock_arrival::sinks dpd_clk] {
        set arrivals {}
        dict for {pin time} $pins {
            dict set arrivals [get_full_name $pin] $time
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set worst 0.0
        set worst_pin ""
        foreach label $ports {
            if {![dict exists $arrivals $label]} {
                continue
            }
            set gap [expr {abs([dict get $arrivals $label] - $mean)}]
            if {$gap > $worst} {
                set worst $gap
                set worst_pin $label
            }
        }
        lappend lines [format "port_skew_%s_ps %.1f mean %.1f %s" $corner $worst $mean $worst_pin]
    }
    return [join $lines \n]
}

# clock arrival of the registers behind the unit clock gates against the mean
# of those on the partition's clock alone, at each corner
proc report_gate_spread {} {
    set lines {}
    dict for {corner pins} [::clock_arrival::sinks dpd_clk] {
        set free {}
        set gated {}
        dict for {pin time} $pins {
            set net [[sta::sta_to_db_pin $pin] getNet]
            set behind_gate 0
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} {
                    set behind_gate [expr {![string match *u_root_gate* [$inst getName]]}]
                    break
                }
                if {![regexp {^(BUF|INV)} $master]} {
                    break
                }
                set net [[$inst findITerm A] getNet]
            }
            if {$behind_gate} {
                dict set gated [get_full_name $pin] $time
            } else {
                dict set free [get_full_name $pin] $time
            }
        }
        if {![dict size $gated] || ![dict size $free]} {
            lappend lines "gate_spread_${corner}_ps none: [dict size $gated] gated and [dict size $free] other registers"
            continue
        }
        set mean [::clock_arrival::mean $free]
        set worst 0.0
        set worst_pin ""
        dict for {pin time} $gated {
            if {abs($time - $mean) > abs($worst)} {
                set worst [expr {$time - $mean}]
                set worst_pin $pin
            }
        }
        lappend lines [format "gate_spread_%s_ps %+.1f gated %d mean %.1f others %d mean %.1f %s" $corner $worst \
            [dict size $gated] [::clock_arrival::mean $gated] [dict size $free] $mean $worst_pin]
    }
    return [join $lines \n]
}

# transition at each memory clock gate's output and at its macro's clock pin,
# the largest (slow corner) and the smallest (fast corner)
proc report_memory_clocks {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_root_gate* [$inst getName]]} {
            continue
        }
        set pins [list [get_pins [$inst getName]/GCLK]]
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]]} {
                foreach sink [[[$load findITerm Y] getNet] getITerms] {
                    if {[[[$sink getInst] getMaster] isBlock]} {
                        lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
                    }
                }
            }
        }
        if {[llength $pins] < 2} {
            continue
        }
        foreach pin $pins {
            lappend lines [format "memory_clock_slew_ps %s slow %.1f fast %.1f" [get_full_name $pin] \
                [get_property $pin slew_max] [get_property $pin slew_min]]
        }
    }
    return [join $lines \n]
}

# SLVT cells go back to LVT, those with the most setup slack first, as long as
# the paths through each keep the margin and the entry update loop its bound;
# same footprint, so no wire changes
proc output_slack {pins} {
    set worst INF
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_slvt {margin} {
    bound_loop
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]
            || [$inst isDoNotTouch] || [string match spare* [$inst getName]] || [string match clk* [$inst getName]]} {
            continue
        }
        set master [$db findMaster $slower]
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs [sta::db_to_sta_pin $iterm]
            }
        }
        if {$master eq "NULL" || ![llength $outputs]} {
            continue
        }
        set slack [output_slack $outputs]
        if {$slack eq "INF" || $slack < $margin} {
            continue
        }
        lappend candidates [list $slack $inst $master $outputs]
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate - inst master outputs
        set faster [$inst getMaster]
        $inst swapMaster $master
        if {[output_slack $outputs] < $margin} {
            $inst swapMaster $faster
            continue
        }
        incr swapped
    }
    free_loop
    puts "slvt cells swapped to lvt $swapped of [llength $candidates]"
}
