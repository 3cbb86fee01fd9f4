source flow/common.tcl
load_design scan_swap

set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $::env(DONT_USE)

# inputs reach their logic through a buffer of their own
buffer_ports -inputs
if {[info exists port_buffers_fixed] && $port_buffers_fixed} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}

# port registers in a band along the pin edge
if {$role eq "partition"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set depth [expr {round($port_band * [$block getDbUnitsPerMicron])}]
    set region [odb::dbRegion_create $block port_band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]
    set count 0
    foreach inst [port_registers] {
        $region addInst $inst
        incr count
    }
    puts "port registers $count"
}

global_placement -timing_driven -density $place_density

report_stage global_place
save_stage global_place
