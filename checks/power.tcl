foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)
read_sdc $::env(SDC)

# each copy of a partition takes its own parasitics by instance path
foreach entry $::env(SPEFS) {
    lassign [split $entry =] path spef
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
report_power -digits 6
