source flow/common.tcl
load_design pdn

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# each DFFHQN becomes the SDFH of the same drive and flavor under the same
# name, so that registers still pair with the RTL by name.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive flavor]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
puts "scan flops $swapped"

# clock gates take scan_en on their test enable, but those of the SRAMs,
# which are not scanned, follow their functional enable in shift too
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq $enable} {
            continue
        }
        set sinks [[[$inst findITerm GCLK] getNet] getITerms]
        foreach sink $sinks {
            if {[$sink isOutputSignal] || [[[$sink getInst] getMaster] isBlock]} {
                continue
            }
            error "clock gate [$inst getName] has no scan_en on SE"
        }
    }
}

global_connect
check_supplies

report_stage scan_swap
save_stage scan_swap
