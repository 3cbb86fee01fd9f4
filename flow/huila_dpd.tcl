# floorplan
set role top
set block_cell dpd_chain
set die_ratio 2.0
set channel 10.0
set block_margin 2.16
set spine_least 20.0
set core_margin 1.08
set site asap7sc7p5t
set macro_orients {R0 MX}
set macro_halo 1.08
set tap_distance 25
set row_min_width 5.0

# pins
set pin_places {
    west {din_valid[*] din_i[*] din_q[*] beam_valid beam_ready beam_chain[*] beam_dir[*] beam_strobe}
    east {dout_valid[*] dout_i[*] dout_q[*]}
    north {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hreadyout hresp hrdata[*]}
    south {dpd_clk dpd_rst_n fb_valid[*] fb_i[*] fb_q[*] tdd_tx_on[*] scan_en scan_in[*] scan_out[*]}
}
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# power grid
set supply_pins {VDD VSS}
set grid_top_layer M9
set strap_pitch 5.4
set m5_pitch 5.4
set m6_offset 0.2
set mesh_m7_pitch 10.8
# one block and one channel, and the block's middle less half a pair
set block_m7_pitch 157.104
set block_m7_offset 75.22
set mesh_pitch 6.0
set mesh_spacing 1.0

# scan chains as clock and port index
set scan_chains {{dpd_clk 16} {hclk 17}}
set async_inputs {dpd_rst_n hresetn}
set sync_first_stage *stage_first*

# placement
set routing_layers M2-M7
set place_density 0.55
set setup_margin 0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_skew 25
# partitions keep their clock pins on the tree, which balances the top's
# registers to the insertion delay in their views
set clock_pins_on_leaves {}
# routing moves the spine inputs by up to 12 ps at the fast corner
set hold_margin 20

# routing and fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# hold on the extracted routes, repaired by a routed ECO
set eco_hold_margin 5
