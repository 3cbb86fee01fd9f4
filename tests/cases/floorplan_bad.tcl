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

# the west set store bank turned with its pins to the outline, and lifted off the outer edge
set sram [lindex [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : ""}
}]] end-1]
set inst [$block findInst $sram]
$inst setPlacementStatus PLACED
$inst setOrient R0
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 20000}]

# the first scan chain broken ahead of its output
set out [$block findBTerm {scan_out[0]}]
$out disconnect

write_def $::env(OUT)
