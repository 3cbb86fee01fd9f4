source flow/common.tcl
set ::clock_tree_built 1
load_design eco_route
set block [ord::get_db_block]

# threshold swaps found on the extracted layout
proc swap {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name to swap"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}
source $results/vt_swaps.tcl
check_placement

save_stage final
write_verilog $results/final.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/final.timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/final.timing
report_stage final
set out [open $results/final.rpt a]
puts $out [report_port_skew]
close $out
