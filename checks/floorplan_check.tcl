set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# targets of the specification
set targets {
    dpd_chain {utilization 52.0 tolerance 2.0 top_layer M6}
    huila_dpd {ratio 2.0 channel_most 12.0 top_layer M7}
}
set target [dict get $targets $level]

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# every check runs inside catch, so a check that cannot run fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $name 0 "could not run: $message"
    }
}

source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    expr {$value / double($::dbu)}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
proc sorted_macros {master_name} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lsearch -all -inline -not [lmap inst $::macros {
            expr {[[$inst getMaster] getName] eq $master_name ? $inst : ""}
        }] ""]
}

check placement {
    set unplaced [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {$inst isPlaced}] 1]]
    verdict placement [expr {$unplaced == 0}] "$unplaced instances unplaced"
}

if {$level eq "dpd_chain"} {
    check utilization {
        set area 0.0
        set spare_area 0.0
        set spares 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_SPACER"} {
                continue
            }
            set cell_area [expr {[$master getWidth] * double([$master getHeight])}]
            set area [expr {$area + $cell_area}]
            if {[string match spare* [$inst getName]]} {
                set spare_area [expr {$spare_area + $cell_area}]
                incr spares
            }
        }
        set core_area [expr {[$core dx] * double([$core dy])}]
        set percent [expr {100.0 * $area / $core_area}]
        set goal [dict get $target utilization]
        puts [format "FIGURE utilization_pct_dpd_chain %.1f" $percent]
        if {$spares} {
            puts [format "FIGURE utilization_pct_dpd_chain_without_spares %.1f" [expr {100.0 * ($area - $spare_area) / $core_area}]]
            puts "FIGURE spare_cells_dpd_chain $spares"
            puts [format "FIGURE spare_area_um2_dpd_chain %.2f" [expr {$spare_area / $dbu / $dbu}]]
        }
        verdict utilization [expr {abs($percent - $goal) <= [dict get $target tolerance]}] \
            [format "%.1f%% of the core, target %.1f%%" $percent $goal]
        verdict utilization_setting [expr {abs(100.0 * $utilization - $goal) < 0.01}] \
            "flow setting [expr {100.0 * $utilization}]%"
    }

    check macro_row {
        set faults {}
        set bottom [um [expr {[$core yMin]}]]
        foreach entry $macro_row {
            lassign $entry master_name index orient
            set inst [lindex [sorted_macros $master_name] $index]
            if {$inst eq ""} {
                lappend faults "$master_name $index missing"
                continue
            }
            if {[$inst getOrient] ne $orient} {
                lappend faults "[$inst getName] is [$inst getOrient], not $orient"
            }
            set gap [expr {[um [[$inst getBBox] yMin]] - $bottom}]
            if {$gap > $macro_halo + 0.3} {
                lappend faults [format "%s stands %.2f um above the outer edge" [$inst getName] $gap]
            }
        }
        verdict macro_row [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "[llength $macro_row] macros upright on the outer edge, pins facing the logic"}]
    }

    check pin_side {
        set off {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                if {[$box yMax] != [$die yMax]} {
                    lappend off [$bterm getName]
                }
            }
        }
        verdict pin_side [expr {![llength $off]}] "[llength $off] pins off the $pin_edge edge [lrange $off 0 4]"
    }
} else {
    check outline {
        set ratio [expr {[$die dx] / double([$die dy])}]
        verdict die_ratio [expr {abs($ratio - [dict get $target ratio]) < 0.02}] [format "%.3f" $ratio]
    }

    check block_rows {
        set chains [sorted_macros $block_cell]
        set faults {}
        for {set chain 0} {$chain < [llength $chains]} {incr chain} {
            set inst [lindex $chains $chain]
            set orient [expr {$chain < 4 ? "MX" : "R0"}]
            if {[$inst getOrient] ne $orient} {
                lappend faults "[$inst getName] is [$inst getOrient], not $orient"
            }
        }
        if {[llength $chains] != 8} {
            lappend faults "[llength $chains] blocks"
        }
        verdict block_rows [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "two rows of four, pins toward the spine"}]
    }

    # gaps along a row and empty gaps between the rows are plain channels, and
    # only the spine may be wider
    check channels {
        set chains [sorted_macros $block_cell]
        set widest 0.0
        set spine 0.0
        set faults {}
        foreach inst $chains {
            set box [$inst getBBox]
            set east ""
            set north ""
            foreach other $chains {
                set facing [$other getBBox]
                if {[$facing yMin] < [$box yMax] && [$facing yMax] > [$box yMin] && [$facing xMin] >= [$box xMax]} {
                    set gap [expr {[$facing xMin] - [$box xMax]}]
                    if {$east eq "" || $gap < $east} {
                        set east $gap
                    }
                }
                if {[$facing xMin] < [$box xMax] && [$facing xMax] > [$box xMin] && [$facing yMin] >= [$box yMax]} {
                    set gap [expr {[$facing yMin] - [$box yMax]}]
                    if {$north eq "" || $gap < $north} {
                        set north $gap
                    }
                }
            }
            if {$east ne ""} {
                set widest [expr {max($widest, [um $east])}]
            }
            if {$north eq ""} {
                continue
            }
            if {[um $north] <= [dict get $target channel_most]} {
                set widest [expr {max($widest, [um $north])}]
                continue
            }
            set inside 0
            foreach cell $cells {
                set cell_box [$cell getBBox]
                if {[$cell_box yMin] >= [$box yMax] && [$cell_box yMax] <= [$box yMax] + $north &&
                    [$cell_box xMin] >= [$box xMin] && [$cell_box xMax] <= [$box xMax]} {
                    incr inside
                }
            }
            if {$inside == 0 || [um $north] < $spine_least} {
                lappend faults [format "%.2f um above %s with %d cells" [um $north] [$inst getName] $inside]
            } else {
                set spine [expr {max($spine, [um $north])}]
            }
        }
        puts [format "FIGURE channel_max_um %.2f" $widest]
        puts [format "FIGURE spine_um %.2f" $spine]
        if {$widest > [dict get $target channel_most]} {
            lappend faults [format "channel of %.2f um" $widest]
        }
        verdict channels [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] :
            [format "plain channels up to %.2f um, spine %.2f um" $widest $spine]}]
    }

    check utilization {
        set block_area 0.0
        set cell_area 0.0
        set spare_area 0.0
        set spares 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_SPACER"} {
                continue
            }
            set area [expr {[$master getWidth] * double([$master getHeight])}]
            if {[$master isBlock]} {
                set block_area [expr {$block_area + $area}]
            } else {
                set cell_area [expr {$cell_area + $area}]
            }
            if {[string match spare* [$inst getName]]} {
                set spare_area [expr {$spare_area + $area}]
                incr spares
            }
        }
        set core_area [expr {[$core dx] * double([$core dy])}]
        set percent [expr {100.0 * ($block_area + $cell_area) / $core_area}]
        set outside [expr {100.0 * $cell_area / ($core_area - $block_area)}]
        puts [format "FIGURE utilization_pct_huila_dpd %.1f" $percent]
        puts [format "FIGURE top_cell_utilization_pct %.1f" $outside]
        if {$spares} {
            puts [format "FIGURE utilization_pct_huila_dpd_without_spares %.1f" \
                [expr {100.0 * ($block_area + $cell_area - $spare_area) / $core_area}]]
            puts [format "FIGURE top_cell_utilization_pct_without_spares %.1f" \
                [expr {100.0 * ($cell_area - $spare_area) / ($core_area - $block_area)}]]
            puts "FIGURE spare_cells_huila_dpd $spares"
            puts [format "FIGURE spare_area_um2_huila_dpd %.2f" [expr {$spare_area / $dbu / $dbu}]]
        }
    }

    check pin_sides {
        set faults 0
        foreach {place ports} $pin_places {
            foreach pattern $ports {
                foreach bterm [$block getBTerms] {
                    if {![string match $pattern [$bterm getName]]} {
                        continue
                    }
                    set box [lindex [$bterm getBPins] 0 ]
                    set box [$box getBBox]
                    set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : "south"}]
                    if {$side ne $place} {
                        incr faults
                    }
                }
            }
        }
        verdict pin_sides [expr {$faults == 0}] "$faults pins off their edge"
    }
}

check keep_out {
    set inside 0
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [expr {round($macro_halo * $dbu) - 1}]
        foreach inst $cells {
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
                [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                incr inside
            }
        }
    }
    verdict keep_out [expr {$inside == 0}] "$inside cells within $macro_halo um of a macro"
}

check routing_layers {
    set top [dict get $target top_layer]
    set tech [[ord::get_db] getTech]
    set limit [[$tech findLayer $top] getRoutingLevel]
    set setting [[$tech findLayer [lindex [split $routing_layers -] 1]] getRoutingLevel]
    set high 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    incr high
                }
            }
        }
    }
    verdict routing_layers [expr {$setting <= $limit && $high == 0}] "flow routes up to [lindex [split $routing_layers -] 1], $high pins above $top"
}

# loads of a net, looking through buffers and inverters that repair may have added
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            lappend found $bterm
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

check scan_chains {
    set stitched {}
    set faults {}
    foreach chain $scan_chains {
        lassign $chain clock index
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set out_port "scan_out\[$index\]"
        set length 0
        set last ""
        set ended 0
        while {!$ended} {
            set next ""
            foreach load [loads_through_buffers $net] {
                if {[string match *dbBTerm* $load]} {
                    if {[$load getName] eq $out_port} {
                        set ended 1
                    }
                } elseif {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    set next [$load getInst]
                }
            }
            if {$ended || $next eq "" || [dict exists $stitched [$next getName]]} {
                break
            }
            dict set stitched [$next getName] $index
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} {
            lappend faults "chain $index does not reach $out_port"
        } elseif {[string match $sync_first_stage [$last getName]]} {
            lappend faults "chain $index ends on synchronizer stage [$last getName]"
        }
        puts "chain $index: $length flops"
    }
    # spare flops keep D, SI and SE tied low and stay off the chains until a
    # change of metal uses one. Stitched with SE tied low, a spare would load
    # its D in shift and break the chain, so they are counted apart.
    set loose 0
    set spare_flops 0
    set plain 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && ![dict exists $stitched [$inst getName]]} {
            if {[string match spare* [$inst getName]]} {
                incr spare_flops
            } else {
                incr loose
            }
        }
        if {[string match DFFHQN* $master]} {
            incr plain
        }
    }
    if {$loose} {
        lappend faults "$loose scan flops on no chain"
    }
    if {$plain} {
        lappend faults "$plain flops without scan"
    }
    if {$level eq "huila_dpd"} {
        set chains [sorted_macros $block_cell]
        for {set chain 0} {$chain < [llength $chains]} {incr chain} {
            set inst [lindex $chains $chain]
            foreach bit {0 1} {
                set port [expr {2 * $chain + $bit}]
                set pin [$inst findITerm "scan_in\[$bit\]"]
                if {$pin ni [loads_through_buffers [[$block findBTerm "scan_in\[$port\]"] getNet]]} {
                    lappend faults "scan_in\[$port\] does not reach [$inst getName]"
                }
                set out [$block findBTerm "scan_out\[$port\]"]
                if {$out ni [loads_through_buffers [[$inst findITerm "scan_out\[$bit\]"] getNet]]} {
                    lappend faults "[$inst getName] does not reach scan_out\[$port\]"
                }
            }
        }
    }
    set summary "[llength $scan_chains] chains, [dict size $stitched] flops"
    if {$spare_flops} {
        append summary ", $spare_flops spare flops off the chains"
    }
    verdict scan_chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : $summary}]
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
