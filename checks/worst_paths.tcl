set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# the port budgets ask for propagated arrivals
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have one view for every corner, so they take 10% instead
set single_view [get_lib_cells -quiet {*/fakeram_* */fakeregfile_*}]
if {[llength $single_view]} {
    set_timing_derate -cell_delay -early 0.90 $single_view
    set_timing_derate -cell_delay -late 1.10 $single_view
}

# checks and analysis as sign-off sets them
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again after the constraints, as sign-off does. The
# arrivals that the port budgets ask for keep each net's reduced model from
# before the constraints' loads.
read_spef $::env(SPEF)

# worst slack and worst paths of each check
foreach check $::env(CHECKS) {
    set path_delay [expr {$check eq "setup" ? "max" : "min"}]
    puts [format "FIGURE %s_slack_ps %.3f" $check [worst_slack -$path_delay]]
    report_checks -path_delay $path_delay -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {input_pin net} -digits 3 > $out/${check}_${mode}_${corner}.paths
}

puts "worst paths: done"
