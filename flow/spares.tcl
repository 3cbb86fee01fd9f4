# Spares come after the stitch and are fixed where they land, so that
# detailed placement legalizes the logic around them and a later change of
# metal finds each one where it was. Every input is tied low through a tie
# cell of the spare's own cluster, so freeing one is a change of metal only.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no spare cell $name"
    }
    return $master
}

# free sites per row segment
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [lindex [$row getOrigin] 0] [$row getSpacing] [$row getOrient]]
}
set spare_rows [lsort -integer -index 1 [lsort -integer -index 0 $spare_rows]]
set spare_taken [dict create]
proc take {row_index x0 x1} {
    dict lappend ::spare_taken $row_index [list $x0 $x1]
}
proc overlap_rows {x0 y0 x1 y1 action} {
    set index 0
    foreach row $::spare_rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$ry0 < $y1 && $y0 < $ry1 && $rx0 < $x1 && $x0 < $rx1} {
            uplevel 1 [list set row_index $index]
            uplevel 1 $action
        }
        incr index
    }
}
set fixed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    overlap_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] {take $row_index [$box xMin] [$box xMax]}
    incr fixed
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        overlap_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] {take $row_index [$box xMin] [$box xMax]}
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    overlap_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] {take $row_index [$box xMin] [$box xMax]}
}
puts "spare placement: [llength $spare_rows] row segments, $fixed fixed instances kept clear"

# nearest free site in a row
proc row_spot {row_index x width} {
    lassign [lindex $::spare_rows $row_index] rx0 ry0 rx1 ry1 origin pitch
    set taken [lsort -integer -index 0 [expr {[dict exists $::spare_taken $row_index] ? [dict get $::spare_taken $row_index] : {}}]]
    set best {}
    set start $rx0
    foreach span [concat $taken [list [list $rx1 $rx1]]] {
        lassign $span t0 t1
        set first [expr {$origin + $pitch * int(ceil(double($start - $origin) / $pitch))}]
        set last [expr {$origin + $pitch * int(floor(double($t0 - $width - $origin) / $pitch))}]
        if {$last >= $first} {
            set want [expr {$origin + $pitch * round(double($x - $width / 2 - $origin) / $pitch)}]
            set at [expr {min(max($want, $first), $last)}]
            set distance [expr {abs($at + $width / 2 - $x)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $at $distance]
            }
        }
        set start [expr {max($start, $t1)}]
    }
    return $best
}

# nearest free spot overall
proc nearest_spot {x y width} {
    set best {}
    set best_cost 0
    set order {}
    set index 0
    foreach row $::spare_rows {
        lassign $row rx0 ry0 rx1 ry1
        lappend order [list $index [expr {abs(($ry0 + $ry1) / 2 - $y)}]]
        incr index
    }
    foreach entry [lsort -real -index 1 $order] {
        lassign $entry row_index dy
        if {$best ne "" && $dy >= $best_cost} {
            break
        }
        set spot [row_spot $row_index $x $width]
        if {$spot eq ""} {
            continue
        }
        set cost [expr {$dy + [lindex $spot 1]}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $row_index [lindex $spot 0]]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no free site for a spare near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
    }
    return $best
}

# clock of the nearest flop
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            lappend spare_flops [list {*}[$inst getLocation] $net]
        }
    }
}
proc nearest_clock {x y} {
    set best ""
    set best_distance 0
    foreach flop $::spare_flops {
        lassign $flop fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no flop to take a spare flop's clock from"
    }
    return $best
}

# one cluster with its own ties
set spare_count 0
set spare_area 0.0
set spare_centres {}
proc place_cluster {stem x y cells flavour module} {
    set block [ord::get_db_block]
    # tie cells by input count
    set inputs 0
    foreach entry $cells {
        foreach mterm [[spare_master [lindex $entry 0]] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr inputs
            }
        }
    }
    set tie_count [expr {max(1, int(ceil(double($inputs) / $::spare_tie_fanout)))}]
    set ties {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        lappend ties [list TIELOx1_ASAP7_75t_$flavour ${stem}_tie$tie]
    }
    set placed {}
    foreach entry [concat $ties $cells] {
        lassign $entry master_name name
        set master [spare_master $master_name]
        set width [$master getWidth]
        lassign [nearest_spot $x $y $width] row_index at
        lassign [lindex $::spare_rows $row_index] rx0 ry0 rx1 ry1 origin pitch orient
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            error "cannot add spare $name"
        }
        $inst setOrient $orient
        $inst setLocation $at $ry0
        $inst setPlacementStatus FIRM
        take $row_index $at [expr {$at + $width}]
        lappend placed $inst
        incr ::spare_count
        set ::spare_area [expr {$::spare_area + $width * [$master getHeight] / double($::dbu) / $::dbu}]
    }
    # tie nets
    set tie_nets {}
    foreach inst [lrange $placed 0 [expr {$tie_count - 1}]] {
        set net [odb::dbNet_create $block "[$inst getName]_lo"]
        [$inst findITerm L] connect $net
        lappend tie_nets $net
    }
    set serial 0
    foreach inst [lrange $placed $tie_count end] {
        set flop [string match SDFH* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$flop && [$mterm getName] eq "CLK"} {
                $iterm connect [nearest_clock $x $y]
                continue
            }
            $iterm connect [lindex $tie_nets [expr {$serial % [llength $tie_nets]}]]
            incr serial
        }
        # a flop stays free of dont-touch, which would stop the tree builder
        if {!$flop} {
            $inst setDoNotTouch 1
        }
    }
    foreach inst [lrange $placed 0 [expr {$tie_count - 1}]] {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    if {$module} {
        lappend ::spare_centres [list $x $y]
    }
}

# groups beside the sum drivers
foreach group $spare_groups {
    lassign $group name net_name counts
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name for spare group $name"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "net $net_name has no driver for spare group $name"
    }
    lassign [[$driver getInst] getLocation] x y
    set cells {}
    foreach {kind flavour count} $counts {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${kind}_ASAP7_75t_$flavour spare_${name}_${kind}_$index]
        }
    }
    place_cluster spare_$name $x $y $cells L 0
}
set group_count $spare_count

# modules on a grid
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {max(1, int(round(double([$core dx]) / $pitch)))}]
set lines [expr {max(1, int(round(double([$core dy]) / $pitch)))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $lines}]
set module 0
proc add_module {x y flavour} {
    set stem [format "spare_m%03d" $::module]
    set cells [lmap kind $::spare_module {list ${kind}_ASAP7_75t_$flavour ${stem}_$kind}]
    place_cluster $stem $x $y $cells $flavour 1
    incr ::module
}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
        # points over a block move to the nearest row, once
        lassign [nearest_spot $x $y 0] row_index at
        lassign [lindex $spare_rows $row_index] rx0 ry0 rx1 ry1
        set sx $at
        set sy [expr {($ry0 + $ry1) / 2}]
        set near 0
        foreach centre $spare_centres {
            if {hypot([lindex $centre 0] - $sx, [lindex $centre 1] - $sy) < $pitch / 2} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        add_module $sx $sy [lindex $spare_flavours [expr {($line + $column) % [llength $spare_flavours]}]]
    }
}

# furthest row point, sampled every 2 um
proc furthest_point {} {
    set step [expr {2 * $::dbu}]
    set worst {0 0 0}
    foreach row $::spare_rows {
        lassign $row rx0 ry0 rx1 ry1
        set y [expr {($ry0 + $ry1) / 2}]
        for {set x $rx0} {$x <= $rx1} {incr x $step} {
            set near -1
            foreach centre $::spare_centres {
                set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
                if {$near < 0 || $distance < $near} {
                    set near $distance
                }
            }
            if {$near > [lindex $worst 0]} {
                set worst [list $near $x $y]
            }
        }
    }
    return $worst
}
if {$spare_reach > 0} {
    for {set added 0} {$added < 50} {incr added} {
        lassign [furthest_point] distance x y
        if {$distance <= $spare_reach * $dbu} {
            break
        }
        add_module $x $y [lindex $spare_flavours [expr {$module % [llength $spare_flavours]}]]
    }
}
lassign [furthest_point] distance
set spare_reach_um [expr {$distance / double($dbu)}]
if {$spare_reach > 0 && $spare_reach_um > $spare_reach} {
    error [format "a row point lies %.1f um from the nearest spare module" $spare_reach_um]
}
global_connect
puts [format "spare cells %d: %d in groups, %d modules, %.2f um2, furthest row point %.1f um from a module" \
    $spare_count $group_count $module $spare_area $spare_reach_um]
