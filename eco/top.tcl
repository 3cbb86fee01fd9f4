source flow/common.tcl
set ::clock_tree_built 1

# the base top's layout is read as DEF, so that each partition instance takes
# the ECO revision's abstract and timing views in place of the base ones
read_def $::env(BASE)/final.def
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

save_stage final
write_verilog $results/final.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/final.timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $results/final.timing
report_clock_skew >> $results/final.timing
report_stage final

# the top takes no repair here, so a miss with the new views stops the stage
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    error "the top misses timing with the ECO partition inside"
}
