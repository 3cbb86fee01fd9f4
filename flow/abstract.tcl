source flow/common.tcl
set ::clock_tree_built 1
set ::writing_views 1
load_design final

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

file mkdir $results/abstract
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$level.lef
}
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $results/abstract/${level}_$::env(CORNER).lib
report_clock_min_period
puts "clock latency [mean_clock_arrival dpd_clk]"
