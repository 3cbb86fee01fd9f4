set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# a functional scan flop in the row of the first spare flop, clocked and tied
# like the spare but on no chain
set names [lsort [lmap inst [$block getInsts] {
    expr {[string match spare* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : ""}
}]]
set names [lsearch -all -inline -not $names ""]
if {![llength $names]} {
    error "no spare flop in $::env(DEF)"
}
set spare [$block findInst [lindex $names 0]]
set spare_box [$spare getBBox]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set width [$master getWidth]

# the row of the spare flop
set row ""
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == [$spare_box yMin] && [$box xMin] <= [$spare_box xMin] && [$spare_box xMax] <= [$box xMax]} {
        set row $candidate
    }
}
if {$row eq ""} {
    error "no row under [$spare getName]"
}
set row_box [$row getBBox]
set origin [lindex [$row getOrigin] 0]
set pitch [$row getSpacing]

# cells in the row, fillers apart because the new flop may take their place
set taken {}
set fillers {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax] ||
        [$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
        continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers $inst
    } else {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}
lappend taken [list [$row_box xMax] [$row_box xMax]]

# the free sites nearest to the spare flop
set best ""
set start [$row_box xMin]
foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    set first [expr {$origin + $pitch * int(ceil(double($start - $origin) / $pitch))}]
    set last [expr {$origin + $pitch * int(floor(double($from - $width - $origin) / $pitch))}]
    if {$last >= $first} {
        set at [expr {min(max([$spare_box xMin], $first), $last)}]
        if {$best eq "" || abs($at - [$spare_box xMin]) < abs($best - [$spare_box xMin])} {
            set best $at
        }
    }
    set start [expr {max($start, $to)}]
}
if {$best eq ""} {
    error "no free sites for a flop in the row of [$spare getName]"
}

foreach filler $fillers {
    set box [$filler getBBox]
    if {[$box xMax] > $best && [$box xMin] < $best + $width} {
        odb::dbInst_destroy $filler
    }
}

set flop [odb::dbInst_create $block $master u_loose_flop]
$flop setOrient [$row getOrient]
$flop setLocation $best [$row_box yMin]
$flop setPlacementStatus PLACED
foreach pin {CLK D SI SE} {
    [$flop findITerm $pin] connect [[$spare findITerm $pin] getNet]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "u_loose_flop at %.3f %.3f beside %s, clock %s" [expr {$best / double($dbu)}] \
    [expr {[$row_box yMin] / double($dbu)}] [$spare getName] [[[$flop findITerm CLK] getNet] getName]]

write_def $::env(OUT)
