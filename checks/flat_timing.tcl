set corner $::env(CORNER)
set mode $::env(MODE)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# every copy of the partition takes its own parasitics by instance path
foreach entry $::env(SPEFS) {
    lassign [split $entry =] path spef
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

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
    set_timing_derate -early 0.90 $single_view
    set_timing_derate -late 1.10 $single_view
}

# worst slack and failing endpoints of each check at this corner
foreach check $::env(CHECKS) {
    set path_delay [expr {$check eq "setup" ? "max" : "min"}]
    set slack [worst_slack -$path_delay]
    sta::with_output_to_variable violators [list report_checks -path_delay $path_delay -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1 -format end]
    set failing [regexp -all {\(VIOLATED\)} $violators]
    puts [format "FIGURE flat_%s_slack_ns_%s_%s %.4f" $check $mode $corner [expr {$slack / 1000.0}]]
    puts [format "FIGURE flat_%s_failing_%s_%s %d" $check $mode $corner $failing]
    report_checks -path_delay $path_delay -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(OUT)/${check}_${mode}_${corner}.paths
}

# clock arrival at the port registers of every copy of the partition
if {[info exists ::env(PORT_REGISTERS)]} {
    set handle [open $::env(PORT_REGISTERS)]
    set registers [split [string trim [read $handle]] \n]
    close $handle
    set skew_worst 0.0
    set means {}
    foreach inst [get_cells -filter "ref_name == $::env(BLOCK)"] {
        set name [get_name $inst]
        set arrivals {}
        foreach register $registers {
            set pin [get_pins -quiet "$name/[string map {[ \\[ ] \\]} $register]/CLK"]
            if {$pin eq ""} {
                error "no clock pin on $name/$register"
            }
            sta::with_output_to_variable report [list report_arrival -digits 6 $pin]
            if {![regexp {\(dpd_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
                error "no dpd_clk arrival at $name/$register"
            }
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set skew_worst [expr {max($skew_worst, $high - $mean, $mean - $low)}]
        lappend means $mean
        puts [format "%s: %d port registers, insertion %.1f to %.1f ps, mean %.1f ps" $name [llength $arrivals] $low $high $mean]
    }
    puts [format "FIGURE port_register_insertion_ps_%s %.1f" $corner [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]
    puts [format "FIGURE port_register_insertion_spread_ps_%s %.1f" $corner [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    puts [format "FIGURE port_register_skew_ps_%s %.1f" $corner $skew_worst]
}

puts "flat timing: done"
