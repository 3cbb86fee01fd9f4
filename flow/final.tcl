source flow/common.tcl
set ::clock_tree_built 1
load_design eco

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
    close $out
}
