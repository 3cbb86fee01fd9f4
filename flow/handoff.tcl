source flow/common.tcl
set ::clock_tree_built 1
set views $::env(VIEWS)
set corner $::env(CORNER)

# constraints of one mode, with every variable and query resolved
if {[info exists ::env(MODE)]} {
    load_design final
    write_sdc -no_timestamp $views/$level.$::env(MODE).sdc
    exit
}

# timing view of one corner, from constraints without driving cells
set ::writing_views 1
load_design final
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
