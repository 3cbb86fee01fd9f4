module huila_dpd (
  input  logic         dpd_clk,
  input  logic         dpd_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [7:0]   din_valid,
  input  logic [127:0] din_i,
  input  logic [127:0] din_q,
  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic [2:0]   beam_chain,
  input  logic [9:0]   beam_dir,
  input  logic         beam_strobe,
  output logic [7:0]   dout_valid,
  output logic [127:0] dout_i,
  output logic [127:0] dout_q,
  input  logic [1:0]   fb_valid,
  input  logic [27:0]  fb_i,
  input  logic [27:0]  fb_q,
  input  logic [7:0]   tdd_tx_on,
  input  logic         hsel,
  // haddr[31:18] is not decoded, hburst and hprot are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  haddr,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  // the top's own chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [17:0]  scan_out
);

  logic         chain_rst_n;
  logic         port_rst_n;
  logic         dpd_sync_n;
  logic         hclk_rst_n;
  logic         dpd_rst_hclk_n;
  logic         hclk_rst_dpd_n;

  logic         bridge_req;
  logic         bridge_write;
  logic [15:0]  bridge_addr;
  logic [31:0]  bridge_wdata;
  logic         bridge_ack;
  logic [31:0]  bridge_rdata;
  logic         bridge_done;

  logic [7:0]   reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [7:0]   reg_ack;
  logic [255:0] reg_rdata;
  logic         local_write;
  logic [31:0]  local_rdata;

  logic [7:0]   fb_route;
  logic [95:0]  stream_coef;
  logic [47:0]  stream_gain;
  logic [7:0]   feed_valid;
  logic [111:0] feed_i;
  logic [111:0] feed_q;

  logic [7:0]   beam_switch;
  logic [79:0]  switch_dir;
  logic [7:0]   beam_busy;
  logic [7:0]   clock_on;
  logic [7:0]   chain_tdd;

  logic [7:0]   in_valid;
  logic [127:0] in_i;
  logic [127:0] in_q;
  logic [7:0]   out_valid;
  logic [127:0] out_i;
  logic [127:0] out_q;
  logic [7:0]   chain_fb_valid;
  logic [111:0] chain_fb_i;
  logic [111:0] chain_fb_q;

  // resets
  top_reset u_reset (
    .dpd_clk        (dpd_clk),
    .hclk           (hclk),
    .dpd_rst_n      (dpd_rst_n),
    .hresetn        (hresetn),
    .dpd_sync_n     (dpd_sync_n),
    .chain_rst_n    (chain_rst_n),
    .port_rst_n     (port_rst_n),
    .beam_ready     (beam_ready),
    .hclk_rst_n     (hclk_rst_n),
    .dpd_rst_hclk_n (dpd_rst_hclk_n),
    .hclk_rst_dpd_n (hclk_rst_dpd_n)
  );

  // ahb slave and hclk half of the bridge
  top_ahb u_ahb (
    .hclk           (hclk),
    .hclk_rst_n     (hclk_rst_n),
    .dpd_rst_hclk_n (dpd_rst_hclk_n),
    .hsel           (hsel),
    .haddr          (haddr[17:0]),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_done    (bridge_done)
  );

  // dpd_clk half of the bridge
  top_bridge u_bridge (
    .dpd_clk        (dpd_clk),
    .rst_n          (port_rst_n),
    .dpd_sync_n     (dpd_sync_n),
    .hclk_rst_dpd_n (hclk_rst_dpd_n),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_done    (bridge_done),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .local_write    (local_write),
    .local_rdata    (local_rdata)
  );

  // top registers
  top_registers u_registers (
    .dpd_clk     (dpd_clk),
    .rst_n       (port_rst_n),
    .write       (local_write),
    .offset      (reg_addr),
    .wdata       (reg_wdata),
    .rdata       (local_rdata),
    .clock_on    (clock_on),
    .beam_busy   (beam_busy),
    .fb_route    (fb_route),
    .stream_coef (stream_coef),
    .stream_gain (stream_gain)
  );

  // beam sequencer
  top_beam u_beam (
    .dpd_clk     (dpd_clk),
    .rst_n       (port_rst_n),
    .beam_valid  (beam_valid),
    .beam_chain  (beam_chain),
    .beam_dir    (beam_dir),
    .beam_strobe (beam_strobe),
    .beam_busy   (beam_busy),
    .beam_switch (beam_switch),
    .switch_dir  (switch_dir)
  );

  // feedback router
  top_router u_router (
    .dpd_clk     (dpd_clk),
    .rst_n       (port_rst_n),
    .fb_valid    (fb_valid),
    .fb_i        (fb_i),
    .fb_q        (fb_q),
    .fb_route    (fb_route),
    .stream_coef (stream_coef),
    .stream_gain (stream_gain),
    .feed_valid  (feed_valid),
    .feed_i      (feed_i),
    .feed_q      (feed_q)
  );

  // spine registers of each chain
  top_spine u_spine0 (
    .dpd_clk    (dpd_clk),
    .rst_n      (port_rst_n),
    .clock_on   (clock_on[0]),
    .scan_en    (scan_en),
    .din_valid  (din_valid[0]),
    .din_i      (din_i[15:0]),
    .din_q      (din_q[15:0]),
    .in_valid   (in_valid[0]),
    .in_i       (in_i[15:0]),
    .in_q       (in_q[15:0]),
    .out_valid  (out_valid[0]),
    .out_i      (out_i[15:0]),
    .out_q      (out_q[15:0]),
    .dout_valid (dout_valid[0]),
    .dout_i     (dout_i[15:0]),
    .dout_q     (dout_q[15:0]),
    .feed_valid (feed_valid[0]),
    .feed_i     (feed_i[13:0]),
    .feed_q     (feed_q[13:0]),
    .fb_valid   (chain_fb_valid[0]),
    .fb_i       (chain_fb_i[13:0]),
    .fb_q       (chain_fb_q[13:0]),
    .tdd_pin    (tdd_tx_on[0]),
    .tdd_tx_on  (chain_tdd[0])
  );

  top_spine u_spine1 (
    .dpd_clk    (dpd_clk),
    .rst_n      (port_rst_n),
    .clock_on   (clock_on[1]),
    .scan_en    (scan_en),
    .din_valid  (din_valid[1]),
    .din_i      (din_i[31:16]),
    .din_q      (din_q[31:16]),
    .in_valid   (in_valid[1]),
    .in_i       (in_i[31:16]),
    .in_q       (in_q[31:16]),
    .out_valid  (out_valid[1]),
    .out_i      (out_i[31:16]),
    .out_q      (out_q[31:16]),
    .dout_valid (dout_valid[1]),
    .dout_i     (dout_i[31:16]),
    .dout_q     (dout_q[31:16]),
    .feed_valid (feed_valid[1]),
    .feed_i     (feed_i[27:14]),
    .feed_q     (feed_q[27:14]),
    .fb_valid   (chain_fb_valid[1]),
    .fb_i       (chain_fb_i[27:14]),
    .fb_q       (chain_fb_q[27:14]),
    .tdd_pin    (tdd_tx_on[1]),
    .tdd_tx_on  (chain_tdd[1])
  );

  top_spine u_spine2 (
    .dpd_clk    (dpd_clk),
    .rst_n      (port_rst_n),
    .clock_on   (clock_on[2]),
    .scan_en    (scan_en),
    .din_valid  (din_valid[2]),
    .din_i      (din_i[47:32]),
    .din_q      (din_q[47:32]),
    .in_valid   (in_valid[2]),
    .in_i       (in_i[47:32]),
    .in_q       (in_q[47:32]),
    .out_valid  (out_valid[2]),
    .out_i      (out_i[47:32]),
    .out_q      (out_q[47:32]),
    .dout_valid (dout_valid[2]),
    .dout_i     (dout_i[47:32]),
    .dout_q     (dout_q[47:32]),
    .feed_valid (feed_valid[2]),
    .feed_i     (feed_i[41:28]),
    .feed_q     (feed_q[41:28]),
    .fb_valid   (chain_fb_valid[2]),
    .fb_i       (chain_fb_i[41:28]),
    .fb_q       (chain_fb_q[41:28]),
    .tdd_pin    (tdd_tx_on[2]),
    .tdd_tx_on  (chain_tdd[2])
  );

  top_spine u_spine3 (
    .dpd_clk    (dpd_clk),
    .rst_n      (port_rst_n),
    .clock_on   (clock_on[3]),
    .scan_en    (scan_en),
    .din_valid  (din_valid[3]),
    .din_i      (din_i[63:48]),
    .din_q      (din_q[63:48]),
    .in_valid   (in_valid[3]),
    .in_i       (in_i[63:48]),
    .in_q       (in_q[63:48]),
    .out_valid  (out_valid[3]),
    .out_i      (out_i[63:48]),
    .out_q      (out_q[63:48]),
    .dout_valid (dout_valid[3]),
    .dout_i     (dout_i[63:48]),
    .dout_q     (dout_q[63:48]),
    .feed_valid (feed_valid[3]),
    .feed_i     (feed_i[55:42]),
    .feed_q     (feed_q[55:42]),
    .fb_valid   (chain_fb_valid[3]),
    .fb_i       (chain_fb_i[55:42]),
    .fb_q       (chain_fb_q[55:42]),
    .tdd_pin    (tdd_tx_on[3]),
    .tdd_tx_on  (chain_tdd[3])
  );

  top_spine u_spine4 (
    .dpd_clk    (dpd_clk),
    .rst_n      (port_rst_n),
    .clock_on   (clock_on[4]),
    .scan_en    (scan_en),
    .din_valid  (din_valid[4]),
    .din_i      (din_i[79:64]),
    .din_q      (din_q[79:64]),
    .in_valid   (in_valid[4]),
    .in_i       (in_i[79:64]),
    .in_q       (in_q[79:64]),
    .out_valid  (out_valid[4]),
    .out_i      (out_i[79:64]),
    .out_q      (out_q[79:64]),
    .dout_valid (dout_valid[4]),
    .dout_i     (dout_i[79:64]),
    .dout_q     (dout_q[79:64]),
    .feed_valid (feed_valid[4]),
    .feed_i     (feed_i[69:56]),
    .feed_q     (feed_q[69:56]),
    .fb_valid   (chain_fb_valid[4]),
    .fb_i       (chain_fb_i[69:56]),
    .fb_q       (chain_fb_q[69:56]),
    .tdd_pin    (tdd_tx_on[4]),
    .tdd_tx_on  (chain_tdd[4])
  );

  top_spine u_spine5 (
    .dpd_clk    (dpd_clk),
    .rst_n      (port_rst_n),
    .clock_on   (clock_on[5]),
    .scan_en    (scan_en),
    .din_valid  (din_valid[5]),
    .din_i      (din_i[95:80]),
    .din_q      (din_q[95:80]),
    .in_valid   (in_valid[5]),
    .in_i       (in_i[95:80]),
    .in_q       (in_q[95:80]),
    .out_valid  (out_valid[5]),
    .out_i      (out_i[95:80]),
    .out_q      (out_q[95:80]),
    .dout_valid (dout_valid[5]),
    .dout_i     (dout_i[95:80]),
    .dout_q     (dout_q[95:80]),
    .feed_valid (feed_valid[5]),
    .feed_i     (feed_i[83:70]),
    .feed_q     (feed_q[83:70]),
    .fb_valid   (chain_fb_valid[5]),
    .fb_i       (chain_fb_i[83:70]),
    .fb_q       (chain_fb_q[83:70]),
    .tdd_pin    (tdd_tx_on[5]),
    .tdd_tx_on  (chain_tdd[5])
  );

  top_spine u_spine6 (
    .dpd_clk    (dpd_clk),
    .rst_n      (port_rst_n),
    .clock_on   (clock_on[6]),
    .scan_en    (scan_en),
    .din_valid  (din_valid[6]),
    .din_i      (din_i[111:96]),
    .din_q      (din_q[111:96]),
    .in_valid   (in_valid[6]),
    .in_i       (in_i[111:96]),
    .in_q       (in_q[111:96]),
    .out_valid  (out_valid[6]),
    .out_i      (out_i[111:96]),
    .out_q      (out_q[111:96]),
    .dout_valid (dout_valid[6]),
    .dout_i     (dout_i[111:96]),
    .dout_q     (dout_q[111:96]),
    .feed_valid (feed_valid[6]),
    .feed_i     (feed_i[97:84]),
    .feed_q     (feed_q[97:84]),
    .fb_valid   (chain_fb_valid[6]),
    .fb_i       (chain_fb_i[97:84]),
    .fb_q       (chain_fb_q[97:84]),
    .tdd_pin    (tdd_tx_on[6]),
    .tdd_tx_on  (chain_tdd[6])
  );

  top_spine u_spine7 (
    .dpd_clk    (dpd_clk),
    .rst_n      (port_rst_n),
    .clock_on   (clock_on[7]),
    .scan_en    (scan_en),
    .din_valid  (din_valid[7]),
    .din_i      (din_i[127:112]),
    .din_q      (din_q[127:112]),
    .in_valid   (in_valid[7]),
    .in_i       (in_i[127:112]),
    .in_q       (in_q[127:112]),
    .out_valid  (out_valid[7]),
    .out_i      (out_i[127:112]),
    .out_q      (out_q[127:112]),
    .dout_valid (dout_valid[7]),
    .dout_i     (dout_i[127:112]),
    .dout_q     (dout_q[127:112]),
    .feed_valid (feed_valid[7]),
    .feed_i     (feed_i[111:98]),
    .feed_q     (feed_q[111:98]),
    .fb_valid   (chain_fb_valid[7]),
    .fb_i       (chain_fb_i[111:98]),
    .fb_q       (chain_fb_q[111:98]),
    .tdd_pin    (tdd_tx_on[7]),
    .tdd_tx_on  (chain_tdd[7])
  );

  // partitions
  dpd_chain u_chain0 (
    .dpd_clk     (dpd_clk),
    .rst_n       (chain_rst_n),
    .in_valid    (in_valid[0]),
    .in_i        (in_i[15:0]),
    .in_q        (in_q[15:0]),
    .out_valid   (out_valid[0]),
    .out_i       (out_i[15:0]),
    .out_q       (out_q[15:0]),
    .fb_valid    (chain_fb_valid[0]),
    .fb_i        (chain_fb_i[13:0]),
    .fb_q        (chain_fb_q[13:0]),
    .beam_switch (beam_switch[0]),
    .beam_dir    (switch_dir[9:0]),
    .beam_busy   (beam_busy[0]),
    .reg_req     (reg_req[0]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[0]),
    .reg_rdata   (reg_rdata[31:0]),
    .tdd_tx_on   (chain_tdd[0]),
    .clock_on    (clock_on[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  dpd_chain u_chain1 (
    .dpd_clk     (dpd_clk),
    .rst_n       (chain_rst_n),
    .in_valid    (in_valid[1]),
    .in_i        (in_i[31:16]),
    .in_q        (in_q[31:16]),
    .out_valid   (out_valid[1]),
    .out_i       (out_i[31:16]),
    .out_q       (out_q[31:16]),
    .fb_valid    (chain_fb_valid[1]),
    .fb_i        (chain_fb_i[27:14]),
    .fb_q        (chain_fb_q[27:14]),
    .beam_switch (beam_switch[1]),
    .beam_dir    (switch_dir[19:10]),
    .beam_busy   (beam_busy[1]),
    .reg_req     (reg_req[1]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[1]),
    .reg_rdata   (reg_rdata[63:32]),
    .tdd_tx_on   (chain_tdd[1]),
    .clock_on    (clock_on[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  dpd_chain u_chain2 (
    .dpd_clk     (dpd_clk),
    .rst_n       (chain_rst_n),
    .in_valid    (in_valid[2]),
    .in_i        (in_i[47:32]),
    .in_q        (in_q[47:32]),
    .out_valid   (out_valid[2]),
    .out_i       (out_i[47:32]),
    .out_q       (out_q[47:32]),
    .fb_valid    (chain_fb_valid[2]),
    .fb_i        (chain_fb_i[41:28]),
    .fb_q        (chain_fb_q[41:28]),
    .beam_switch (beam_switch[2]),
    .beam_dir    (switch_dir[29:20]),
    .beam_busy   (beam_busy[2]),
    .reg_req     (reg_req[2]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[2]),
    .reg_rdata   (reg_rdata[95:64]),
    .tdd_tx_on   (chain_tdd[2]),
    .clock_on    (clock_on[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  dpd_chain u_chain3 (
    .dpd_clk     (dpd_clk),
    .rst_n       (chain_rst_n),
    .in_valid    (in_valid[3]),
    .in_i        (in_i[63:48]),
    .in_q        (in_q[63:48]),
    .out_valid   (out_valid[3]),
    .out_i       (out_i[63:48]),
    .out_q       (out_q[63:48]),
    .fb_valid    (chain_fb_valid[3]),
    .fb_i        (chain_fb_i[55:42]),
    .fb_q        (chain_fb_q[55:42]),
    .beam_switch (beam_switch[3]),
    .beam_dir    (switch_dir[39:30]),
    .beam_busy   (beam_busy[3]),
    .reg_req     (reg_req[3]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[3]),
    .reg_rdata   (reg_rdata[127:96]),
    .tdd_tx_on   (chain_tdd[3]),
    .clock_on    (clock_on[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  dpd_chain u_chain4 (
    .dpd_clk     (dpd_clk),
    .rst_n       (chain_rst_n),
    .in_valid    (in_valid[4]),
    .in_i        (in_i[79:64]),
    .in_q        (in_q[79:64]),
    .out_valid   (out_valid[4]),
    .out_i       (out_i[79:64]),
    .out_q       (out_q[79:64]),
    .fb_valid    (chain_fb_valid[4]),
    .fb_i        (chain_fb_i[69:56]),
    .fb_q        (chain_fb_q[69:56]),
    .beam_switch (beam_switch[4]),
    .beam_dir    (switch_dir[49:40]),
    .beam_busy   (beam_busy[4]),
    .reg_req     (reg_req[4]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[4]),
    .reg_rdata   (reg_rdata[159:128]),
    .tdd_tx_on   (chain_tdd[4]),
    .clock_on    (clock_on[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  dpd_chain u_chain5 (
    .dpd_clk     (dpd_clk),
    .rst_n       (chain_rst_n),
    .in_valid    (in_valid[5]),
    .in_i        (in_i[95:80]),
    .in_q        (in_q[95:80]),
    .out_valid   (out_valid[5]),
    .out_i       (out_i[95:80]),
    .out_q       (out_q[95:80]),
    .fb_valid    (chain_fb_valid[5]),
    .fb_i        (chain_fb_i[83:70]),
    .fb_q        (chain_fb_q[83:70]),
    .beam_switch (beam_switch[5]),
    .beam_dir    (switch_dir[59:50]),
    .beam_busy   (beam_busy[5]),
    .reg_req     (reg_req[5]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[5]),
    .reg_rdata   (reg_rdata[191:160]),
    .tdd_tx_on   (chain_tdd[5]),
    .clock_on    (clock_on[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  dpd_chain u_chain6 (
    .dpd_clk     (dpd_clk),
    .rst_n       (chain_rst_n),
    .in_valid    (in_valid[6]),
    .in_i        (in_i[111:96]),
    .in_q        (in_q[111:96]),
    .out_valid   (out_valid[6]),
    .out_i       (out_i[111:96]),
    .out_q       (out_q[111:96]),
    .fb_valid    (chain_fb_valid[6]),
    .fb_i        (chain_fb_i[97:84]),
    .fb_q        (chain_fb_q[97:84]),
    .beam_switch (beam_switch[6]),
    .beam_dir    (switch_dir[69:60]),
    .beam_busy   (beam_busy[6]),
    .reg_req     (reg_req[6]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[6]),
    .reg_rdata   (reg_rdata[223:192]),
    .tdd_tx_on   (chain_tdd[6]),
    .clock_on    (clock_on[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  dpd_chain u_chain7 (
    .dpd_clk     (dpd_clk),
    .rst_n       (chain_rst_n),
    .in_valid    (in_valid[7]),
    .in_i        (in_i[127:112]),
    .in_q        (in_q[127:112]),
    .out_valid   (out_valid[7]),
    .out_i       (out_i[127:112]),
    .out_q       (out_q[127:112]),
    .fb_valid    (chain_fb_valid[7]),
    .fb_i        (chain_fb_i[111:98]),
    .fb_q        (chain_fb_q[111:98]),
    .beam_switch (beam_switch[7]),
    .beam_dir    (switch_dir[79:70]),
    .beam_busy   (beam_busy[7]),
    .reg_req     (reg_req[7]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[7]),
    .reg_rdata   (reg_rdata[255:224]),
    .tdd_tx_on   (chain_tdd[7]),
    .clock_on    (clock_on[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // the top's own scan chains
  assign scan_out[17:16] = 2'b00;

endmodule
