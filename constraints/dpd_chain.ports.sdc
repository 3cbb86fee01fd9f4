source constraints/asap7.sdc

# sram views
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# board side of every port. The timing views leave the clock port undriven,
# because the model would count that driver into every arc.
if {[info exists ::writing_views] && $::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# the top keeps 55% of each port path, and the partition's root clock insertion falls in the other 45%.
set outside [at_mean_arrival dpd_clk]
set budget [expr {0.55 * $period}]

proc budget_in {ports} {
    set_input_delay {*}$::outside -max $::budget [get_ports $ports]
    set_input_delay {*}$::outside -min 0 [get_ports $ports]
}

proc budget_out {ports} {
    set_output_delay {*}$::outside -max $::budget [get_ports $ports]
    set_output_delay {*}$::outside -min 0 [get_ports $ports]
}

# reset
budget_in rst_n

# sample in and out
budget_in {in_valid in_i[*] in_q[*]}
budget_out {out_valid out_i[*] out_q[*]}

# feedback
budget_in {fb_valid fb_i[*] fb_q[*]}

# beam switch
budget_in {beam_switch beam_dir[*]}
budget_out beam_busy

# register bus
budget_in {reg_req reg_write reg_addr[*] reg_wdata[*]}
budget_out {reg_ack reg_rdata[*]}

# tdd and clock enable
budget_in tdd_tx_on
budget_out clock_on

# scan
budget_in {scan_en scan_in[*]}
budget_out {scan_out[*]}
