set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and stay even where constant or equal, so that the RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# instantiated clock gates stay as written
set_clock_gating -off

# the leakier twin of a cell counts 15% larger, which holds SLVT under a third of the cells.
set_layout_estimate -figures {leak_price 0.15}

set options [list -top $top]
foreach dir $::env(SYNTH_INCLUDE) {
    lappend options -include $dir
}
foreach box $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -stages $results/stages
report_results
report_cell_usage -flat > $results/synth.cells
report_checks -path_count 20 > $results/synth.timing
write_netlist $results/synth.v
