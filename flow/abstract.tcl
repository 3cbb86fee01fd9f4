source flow/common.tcl
load_design detail_place

estimate_parasitics -placement
file mkdir $results/abstract
write_abstract_lef -bloat_occupied_layers $results/abstract/$level.lef
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $results/abstract/${level}_$::env(CORNER).lib
