source flow/common.tcl

# The reference netlist of the saturating revision is the base's synthesized
# netlist with the saturation inserted at the accumulate sums exactly as the
# layout changes insert it. A synthesis of the patched sources maps the
# multipliers of u_apply differently from the base whose cells the revisions
# keep, and equivalence then cannot decide those registers in its time.

read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

proc sum_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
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

proc add_cell {master name pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot add $name ($master)"
    }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    incr ::added
    return $inst
}
set added 0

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
        error "sum net [$net getName] reaches a port"
    }
    return $new
}

# saturation of each 14-bit sum, cell for cell as the layout changes make it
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

            set both_positive [odb::dbNet_create $block "${stem}_both_positive"]
            set both_positive_n [odb::dbNet_create $block "${stem}_both_positive_n"]
            set both_negative [odb::dbNet_create $block "${stem}_both_negative"]
            set both_negative_n [odb::dbNet_create $block "${stem}_both_negative_n"]
            set signs [dict create A $entry_sign_n B $delta_sign_n]
            add_cell AND2x2_ASAP7_75t_R ${stem}_and [dict merge $signs [dict create Y $both_positive]]
            add_cell NAND2x1_ASAP7_75t_R ${stem}_nand [dict merge $signs [dict create Y $both_positive_n]]
            add_cell NOR2x1_ASAP7_75t_R ${stem}_nor [dict merge $signs [dict create Y $both_negative]]
            add_cell OR2x2_ASAP7_75t_R ${stem}_or [dict merge $signs [dict create Y $both_negative_n]]

            set saturated_sign [split_loads $sum_sign "${stem}_out$top"]
            set sign [odb::dbNet_create $block "${stem}_sign_buffered"]
            add_cell BUFx6f_ASAP7_75t_SL ${stem}_sign [dict create A $sum_sign Y $sign]

            for {set bit [expr {14 * $part}]} {$bit < $top} {incr bit} {
                set sum [sum_net "$prefix.sum_$port\[$bit\]"]
                set saturated [split_loads $sum "${stem}_out$bit"]
                add_cell AO222x2_ASAP7_75t_SL ${stem}_bit$bit \
                    [dict create A1 $sum A2 $both_negative_n B1 $sum B2 $sign C1 $sign C2 $both_positive Y $saturated]
            }

            add_cell AO21x2_ASAP7_75t_SL ${stem}_bit$top \
                [dict create A1 $sign A2 $both_positive_n B $both_negative Y $saturated_sign]
        }
    }
}
puts "reference cells added $added"

write_verilog $::env(OUTPUT)
