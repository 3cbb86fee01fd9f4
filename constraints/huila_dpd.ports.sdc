source constraints/asap7.sdc

# register bridge
# the toggle handshake holds address and data stable until the request has passed two synchronizer stages, so each crossing is bounded to one sample period and needs no hold check.
set_max_delay $dpd_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dpd_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dpd_clk]
# the acknowledge and read data return the same way
set_max_delay $dpd_period -ignore_clock_latency -from [get_clocks dpd_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks dpd_clk] -to [get_clocks hclk]

# board side of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_load 10 $bus_outputs

set sample [at_mean_arrival dpd_clk]
set bus [at_mean_arrival hclk]

proc budget_in {clock delay ports} {
    set_input_delay {*}$clock -max $delay [get_ports $ports]
    set_input_delay {*}$clock -min 0 [get_ports $ports]
}

proc budget_out {clock delay ports} {
    set_output_delay {*}$clock -max $delay [get_ports $ports]
    set_output_delay {*}$clock -min 0 [get_ports $ports]
}

# resets
budget_in $sample 0 dpd_rst_n
budget_in $bus 0 hresetn
# both resets are asynchronous at the pins and enter a two-flop synchronizer in their own domain, so they are bounded to one period without a hold check.
set_max_delay $dpd_period -ignore_clock_latency -from [get_ports {dpd_rst_n hresetn}]
set_false_path -hold -from [get_ports {dpd_rst_n hresetn}]

# sample in and out
budget_in $sample 330 {din_valid[*] din_i[*] din_q[*]}
budget_out $sample 470 {dout_valid[*] dout_i[*] dout_q[*]}

# beam schedule
budget_in $sample 420 {beam_valid beam_chain[*] beam_dir[*] beam_strobe}
budget_out $sample 420 beam_ready

# feedback and tdd
budget_in $sample 500 {fb_valid[*] fb_i[*] fb_q[*]}
budget_in $sample 420 {tdd_tx_on[*]}

# ahb-lite
budget_in $bus 1100 {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}
budget_out $bus 1100 {hreadyout hresp hrdata[*]}

# scan, the last chain on hclk
# scan paths cross a partition at the far end of the spine, so the pins keep a fifth of the period.
set scan_share 0.2
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
budget_in $sample [expr {$scan_share * $dpd_period}] $scan_inputs
budget_out $sample [expr {$scan_share * $dpd_period}] $scan_outputs
budget_in $bus [expr {$scan_share * $bus_period}] {scan_in[17]}
budget_out $bus [expr {$scan_share * $bus_period}] {scan_out[17]}

# scan_en holds still in functional operation. It keeps a small share, because
# its path into the hclk registers falls under the bridge's one-period bound,
# which counts from the dpd_clk registers' mean arrival.
set enable_share 0.04
budget_in $sample [expr {$enable_share * $dpd_period}] scan_en
