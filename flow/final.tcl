source flow/common.tcl
set ::clock_tree_built 1
load_design eco

# threshold swaps that the settings list for the routed layout: the flavours
# share their layout but the implant, so no wire changes
if {[info exists vt_swap_list]} {
    set swapped 0
    set in [open $vt_swap_list]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 3 || [lindex $line 0] ne "swap"} {
            error "unreadable line in $vt_swap_list: $line"
        }
        lassign $line - name master_name
        set inst [[ord::get_db_block] findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "$vt_swap_list: no cell $name or master $master_name"
        }
        $inst swapMaster $master
        incr swapped
    }
    close $in
    puts "threshold swaps from $vt_swap_list: $swapped"
}

# the database and DEF go out before extraction, which drops the router's patches
save_stage final
write_verilog $results/final.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/final.timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/final.timing
report_clock_skew >> $results/final.timing
report_stage final
if {$level eq "dpd_chain"} {
    set out [open $results/final.rpt a]
    puts $out [report_port_skew]
    if {[info exists memory_gate_buffer]} {
        puts $out [report_gate_spread]
        puts $out [report_memory_clocks]
    }
    close $out
}
