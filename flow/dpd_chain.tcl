# floorplan
set role partition
set utilization 0.52
set aspect [expr {126.0 / 136.0}]
set placement_growth 1.06
set core_margin 1.08
# the outline derived at RTL freeze, kept for later netlists and ECOs
set frozen_core {144.936 134.460}
set site asap7sc7p5t

# five SRAMs stand upright along the south edge, opposite the pins. Those in
# the west half are mirrored so that every pin edge faces the logic.
set macro_row {
    {fakeram_256x128 0 MY}
    {fakeram_256x64 0 MY}
    {fakeregfile_128x64 0 R0}
    {fakeram_256x64 1 R0}
    {fakeram_256x128 1 R0}
}
set macro_orients {R0 MY}
set macro_halo 2.16
set tap_distance 25
set row_min_width 5.0

# pins
set pin_edge top
set pin_layer M5
set pin_groups {
    {in_valid in_i[*] in_q[*]}
    {fb_valid fb_i[*] fb_q[*]}
    {tdd_tx_on clock_on beam_switch beam_dir[*] beam_busy}
    {dpd_clk rst_n scan_en scan_in[*] scan_out[*]}
    {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
    {out_valid out_i[*] out_q[*]}
}

# power grid
set supply_pins {VDD VSS}
set grid_top_layer M6
set strap_pitch 5.4
# the register file's 45 supply bars are 8.4 um long and take all its current,
# so M5 straps at half the pitch cross each bar three times instead of once or twice.
set m5_pitch 2.7
set m6_offset 0.513

# scan chains as clock and port index
set scan_chains {{dpd_clk 0} {dpd_clk 1}}
set async_inputs {}
set sync_first_stage *stage_first*

# placement
set port_band 3.24
set routing_layers M2-M6
set place_density 0.62
set setup_margin 0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_skew 25
set clock_pins_on_leaves {fake*}
set hold_margin 20

# the saturating accumulate will add up to 180 ps to the entry update loop, so
# the flow holds that loop to 200 ps of setup slack from the clock tree on.
set loop_from {*ahead_*}
set loop_to {*ahead_* *entries*}
set loop_slack 200
set eco_kept_nets {g_tap*.u_table.sum_*}
set eco_kept_inverter INVx3_ASAP7_75t_L

# routing and fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# hold on the extracted routes, repaired by a routed ECO
set eco_hold_margin 5
