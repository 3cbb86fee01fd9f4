source flow/common.tcl
load_design detail_place

set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# macro clock pins leave the clock net until the tree stands, so that the tree
# builder does not give them a macro branch of their own. The flops that shared
# the net are kept to find a leaf for each pin afterwards.
proc clock_partners {net} {
    set partners {}
    foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] eq "CLK" && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
            lappend partners [[$other getInst] getName]
        }
    }
    return $partners
}

set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $clock_pins_on_leaves [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
            continue
        }
        set partners [clock_partners $net]
        set gate ""
        if {![llength $partners] && [info exists memory_gate_buffer]} {
            set gate [[$net getFirstOutput] getInst]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is clocked by [$gate getName], which is no clock gate"
            }
            set partners [clock_partners [[$gate findITerm CLK] getNet]]
        }
        if {![llength $partners]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no flop"
        }
        lappend macro_clocks [list $iterm $partners $gate]
        if {$gate eq ""} {
            $iterm disconnect
        } else {
            [$gate findITerm CLK] disconnect
        }
    }
}
puts "macro clock pins off the tree [llength $macro_clocks]"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew

# each macro clock pin gets a buffer of its own beside the leaf buffer of the
# nearest flop that shared its clock, so that it sees the flops' latency
# without loading their leaf net
set serial 0
foreach entry $macro_clocks {
    lassign $entry iterm partners gate
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set best ""
    set best_distance 0
    foreach name $partners {
        set flop [$block findInst $name]
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set leaf_driver [[[$best findITerm CLK] getNet] getFirstOutput]
    set leaf_buffer [$leaf_driver getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$gate eq ""} {
        $iterm connect $feed
        insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $pin] \
            -location $location -buffer_name clkbuf_macro_$serial -net_name clknet_macro_$serial
    } else {
        # a memory's own clock gate and the strong buffer after it, for the
        # macro's large clock pin, take the place of a leaf buffer and the
        # level above it
        for {set level 1} {$level < $memory_gate_levels} {incr level} {
            set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
        }
        [$gate findITerm CLK] connect $feed
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        insert_buffer -buffer_cell $memory_gate_buffer -load_pins [get_pins $pin] \
            -location $location -buffer_name clkbuf_memory_$serial -net_name clknet_memory_$serial
        puts [format "%s gated by %s" $pin [$gate getName]]
    }
    incr serial
    puts [format "%s beside %s, %.1f um from %s" $pin [$leaf_buffer getName] \
        [expr {$best_distance / double($dbu)}] [$best getName]]
}
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_stage cts_tree

# setup, then hold at both corners
bound_loop
repair_timing -setup -setup_margin $tree_setup_margin

# launch flops of the paths under the margin take the SLVT flavour, which
# neither synthesis nor the scan swap gives a flop. The layout differs only
# in the threshold implant, and hold repair below sees the faster stitches.
if {[info exists launch_swap_margin]} {
    set swapped {}
    foreach end [find_timing_paths -path_delay max -slack_max $launch_swap_margin -group_path_count 5000 -endpoint_path_count 1] {
        set pin [get_property $end startpoint]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [$block findInst [get_full_name [$pin instance]]]
        set name [[$inst getMaster] getName]
        if {![regsub {^(SDFH.*_ASAP7_75t_)(L|R)$} $name {\1SL} faster]} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $faster]
        lappend swapped [$inst getName]
    }
    puts "launch flops swapped to SLVT [llength $swapped]"
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $tree_setup_margin
}
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
free_loop

global_connect
check_supplies
check_endpoints

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/cts.timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/cts.timing
report_stage cts
if {[info exists memory_gate_buffer]} {
    set out [open $results/cts.rpt a]
    puts $out [report_gate_spread]
    puts $out [report_memory_clocks]
    close $out
}
save_stage cts
