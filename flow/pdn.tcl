source flow/common.tcl
load_design floorplan

# supplies
lassign $supply_pins power ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern ^$power\$ -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern ^$ground\$ -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$role eq "partition"} {
    # the SRAM supply pins are M4 bars across the macro, reached from the M5 straps above them.
    define_pdn_grid -name sram -voltage_domains CORE -macro -default \
        -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid sram -layers {M4 M5}
} else {
    # M7 straps cross the blocks and meet their M6 straps, under an M8 and M9 mesh.
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $mesh_m7_pitch -offset 2.0
    # a block's current enters its M6 straps at their middle, where its history
    # register file also lies, so one more pair crosses each block there.
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $block_m7_pitch -offset $block_m7_offset -starts_with POWER
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0
    # default vias between M6 and M7, and between M8 and M9, break the via spacing rules.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $block_cell -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.34 0.08}

    # M8 and M9 carry no resistance in the platform, which stops grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_stage pdn
save_stage pdn
