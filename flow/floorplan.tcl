source flow/common.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# inverters that drive the nets a later ECO finds by name are kept, because
# rebuffering would otherwise remove them and the name with them. They take a
# stronger size first, since repair can no longer size them.
if {[info exists eco_kept_nets]} {
    set kept 0
    set buffered 0
    foreach net [$block getNets] {
        if {![string match $eco_kept_nets [$net getName]]} {
            continue
        }
        # a kept net with a weak driver of another kind and many loads gets a
        # strong buffer, as repair may not touch it later
        if {[info exists eco_kept_buffer] && [llength [$net getITerms]] > $eco_kept_fanout + 1} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![string match INV* [[[$driver getInst] getMaster] getName]]} {
                set feed [odb::dbNet_create $block "[$net getName]_driver"]
                $driver disconnect
                $driver connect $feed
                set buffer [odb::dbInst_create $block [$db findMaster $eco_kept_buffer] "eco_kept_buffer_$buffered"]
                [$buffer findITerm A] connect $feed
                [$buffer findITerm Y] connect $net
                $buffer setDoNotTouch 1
                incr buffered
            }
        }
        # a metal-only change finds every sum bit by its name, so repair may
        # neither buffer the net nor merge it into a buffer's output
        if {[info exists eco_kept_nets_fixed] && $eco_kept_nets_fixed} {
            $net setDoNotTouch 1
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || ![string match INV* [[$inst getMaster] getName]]} {
                continue
            }
            $inst swapMaster [$db findMaster $eco_kept_inverter]
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "eco drivers kept $kept"
    if {[info exists eco_kept_buffer]} {
        puts "eco nets buffered $buffered"
    }
    if {$kept == 0} {
        error "no net matches $eco_kept_nets"
    }
}

set row_height [expr {[[$db findMaster TAPCELL_ASAP7_75t_R] getHeight] / double($dbu)}]
set site_width 0.054

if {$role eq "partition"} {
    # outline from the synthesized area
    set cell_area 0.0
    set macro_area 0.0
    set scan_growth 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive flavor]} {
            set twin [$db findMaster SDFHx${drive}_$flavor]
            set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    set placed_area [expr {($cell_area + $scan_growth) * $placement_growth}]
    set core_area [expr {($placed_area + $macro_area) / $utilization}]

    set core_width [expr {$site_width * ceil(sqrt($core_area / $aspect) / $site_width)}]
    set core_height [expr {2 * $row_height * ceil($core_width * $aspect / (2 * $row_height))}]
    set out [open $results/outline.rpt w]
    puts $out [format "derived core %.3f x %.3f um" $core_width $core_height]
    if {[info exists frozen_core]} {
        lassign $frozen_core core_width core_height
    }
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]

    puts $out [format "synthesized cells %.1f um2" $cell_area]
    puts $out [format "scan flops %.1f um2" $scan_growth]
    puts $out [format "placement growth %.2f" $placement_growth]
    puts $out [format "macros %.1f um2" $macro_area]
    puts $out [format "utilization %.2f" $utilization]
    puts $out [format "core %.3f x %.3f um" $core_width $core_height]
    puts $out [format "die %.3f x %.3f um" $die_width $die_height]
    close $out
} else {
    # two rows of four blocks with the spine between them, on a 2:1 die
    set block_master [$db findMaster $block_cell]
    set block_width [expr {[$block_master getWidth] / double($dbu)}]
    set block_height [expr {[$block_master getHeight] / double($dbu)}]
    set core_width [expr {$site_width * ceil((4 * $block_width + 3 * $channel + 2 * $block_margin) / $site_width)}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set core_height [expr {2 * $row_height * ceil(($die_width / $die_ratio - 2 * $core_margin) / (2 * $row_height))}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    set spine [expr {$core_height - 2 * $block_height - 2 * $block_margin}]
    if {$spine < $spine_least} {
        error [format "spine of %.1f um is under %.1f um" $spine $spine_least]
    }
    set out [open $results/outline.rpt w]
    puts $out [format "block %.3f x %.3f um" $block_width $block_height]
    puts $out [format "channel %.2f um, margin %.2f um" $channel $block_margin]
    puts $out [format "spine %.3f um" $spine]
    puts $out [format "core %.3f x %.3f um" $core_width $core_height]
    puts $out [format "die %.3f x %.3f um" $die_width $die_height]
    close $out
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc instances_of {master_name} {
    set found [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $master_name ? $inst : ""}
    }] ""]
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# macro pins on M4 and M5 meet their tracks only from an origin on the 48 nm pitch of both layers
proc place_fixed {inst x y orient} {
    set grid_x [expr {0.048 * round($x / 0.048)}]
    set grid_y [expr {0.048 * round($y / 0.048)}]
    place_macro -macro_name [$inst getName] -location [list $grid_x $grid_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

if {$role eq "partition"} {
    set used 0.0
    set row {}
    foreach entry $macro_row {
        lassign $entry master_name index orient
        set inst [lindex [instances_of $master_name] $index]
        if {$inst eq ""} {
            error "no instance $index of $master_name"
        }
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set used [expr {$used + $width}]
        lappend row [list $inst $width $orient]
    }
    set gap [expr {($core_width - 2 * $macro_halo - $used) / ([llength $row] - 1)}]
    set x [expr {$core_left + $macro_halo}]
    set y [expr {$core_bottom + $macro_halo}]
    foreach entry $row {
        lassign $entry inst width orient
        place_fixed $inst $x [expr {$row_height * ceil($y / $row_height)}] $orient
        set x [expr {$x + $width + $gap}]
    }
} else {
    # chains 0 to 3 form the north row, mirrored so that their pins face the spine.
    set chains [instances_of $block_cell]
    if {[llength $chains] != 8} {
        error "expected 8 instances of $block_cell, found [llength $chains]"
    }
    set north [expr {$core_bottom + $block_margin + $block_height + $spine}]
    set south [expr {$core_bottom + $block_margin}]
    for {set chain 0} {$chain < 8} {incr chain} {
        set column [expr {$chain % 4}]
        set x [expr {$core_left + $block_margin + $column * ($block_width + $channel)}]
        if {$chain < 4} {
            place_fixed [lindex $chains $chain] $x $north MX
        } else {
            place_fixed [lindex $chains $chain] $x $south R0
        }
    }
}
check_macros

# keep-outs and taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# pins
if {[info exists pin_list]} {
    # a speed grade keeps the release's pin shapes exactly
    set tech [[ord::get_db] getTech]
    set in [open $pin_list]
    foreach line [split [read $in] \n] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lassign $line name layer x1 y1 x2 y2
        set pin [odb::dbBPin_create [[ord::get_db_block] findBTerm $name]]
        odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $pin setPlacementStatus PLACED
    }
    close $in
} elseif {$role eq "partition"} {
    # one group after another from west to east
    set total 0
    foreach group $pin_groups {
        incr total [llength [get_ports $group]]
    }
    set margin 5.0
    set edge_length [expr {$die_width - 2 * $margin}]
    set start $margin
    foreach group $pin_groups {
        set ports [get_ports $group]
        set length [expr {$edge_length * [llength $ports] / $total}]
        set_io_pin_constraint -pin_names [lmap port $ports {get_full_name $port}] \
            -region "$pin_edge:$start-[expr {$start + $length}]"
        set start [expr {$start + $length}]
    }
    place_pins -ver_layers $pin_layer -hor_layers M4 -min_distance 2 -min_distance_in_tracks
} else {
    # sample and beam ports at the spine ends, bus and south ports in the channel between the second and third columns
    set spine_low [expr {$core_bottom + $block_margin + $block_height}]
    set spine_high [expr {$spine_low + $spine}]
    set channel_low [expr {$core_left + $block_margin + 2 * $block_width + $channel}]
    set channel_high [expr {$channel_low + $channel}]
    foreach {place ports} $pin_places {
        switch $place {
            west { set region "left:$spine_low-$spine_high" }
            east { set region "right:$spine_low-$spine_high" }
            north { set region "top:$channel_low-$channel_high" }
            south { set region "bottom:$channel_low-$channel_high" }
        }
        set_io_pin_constraint -pin_names [lmap port [get_ports $ports] {get_full_name $port}] -region $region
    }
    place_pins -ver_layers $pin_layers_vertical -hor_layers $pin_layers_horizontal -min_distance 2 -min_distance_in_tracks
}

report_stage floorplan
save_stage floorplan
