source flow/common.tcl
load_design global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock of a flop is the port reached back through buffers, inverters and clock gates.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# spare flops (spare*) stay off the chains: a spare keeps SE, SI and D tied
# low until a metal change uses it, and stitched it would load its tied D in shift
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
        dict lappend flops [clock_of $inst] $inst
    }
}

# a first synchronizer stage samples another clock or an asynchronous pin.
proc first_stage {inst clock} {
    if {[string match $::sync_first_stage [$inst getName]]} {
        return 1
    }
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver eq ""} {
        return 0
    }
    if {[string match *dbBTerm* $driver]} {
        return [expr {[$driver getName] in $::async_inputs}]
    }
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
        return [expr {[clock_of $source] ne $clock}]
    }
    return 0
}

# chains of one clock share its flops by x, and each runs in bands from the pin edge down.
set band [expr {10.0 * $dbu}]
set report [open $results/scan_chains.rpt w]
dict for {clock members} $flops {
    set chains [lsearch -all -inline -index 0 $scan_chains $clock]
    if {![llength $chains]} {
        error "no scan chain for the [llength $members] flops on clock '$clock'"
    }
    set by_x [lsort -integer -index 1 [lmap inst $members {
        list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    }]]
    set count [llength $chains]
    set share [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set port [lindex $chains $chain 1]
        set part [lrange $by_x [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
        set keyed [lmap entry $part {
            lassign $entry inst x y
            set row [expr {int(-$y / $band)}]
            list $inst [expr {$row % 2 ? -$x : $x}] $row
        }]
        set order [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $entry 0}]

        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $order $index] $clock]} {
                break
            }
        }
        if {$index < 0} {
            error "scan chain $port holds only synchronizer stages"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set in_port [$block findBTerm "scan_in\[$port\]"]
        set out_port [$block findBTerm "scan_out\[$port\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$port\]"]
            $in_port connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
        }
        set tie [$out_port getNet]
        $out_port disconnect
        $out_port connect $net
        if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
            set loads [lsearch -all -inline -not [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]
            if {![llength $loads]} {
                foreach iterm [$tie getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie
            }
        }
        puts $report "chain $port clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    }
}
close $report

# spare cells come after the chains, when the settings ask for them
if {[info exists spare_module]} {
    source flow/spares.tcl
}

check_endpoints
check_supplies

estimate_parasitics -placement
report_stage scan_stitch
save_stage scan_stitch
