module miter (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        dpd_rst_hclk_n,
  input  logic        hsel,
  input  logic [17:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_done
);

  logic        hclk_rst_n;
  logic        hreadyout_a, hreadyout_b;
  logic        hresp_a, hresp_b;
  logic [31:0] hrdata_a, hrdata_b;
  logic        bridge_req_a, bridge_req_b;
  logic        bridge_write_a, bridge_write_b;
  logic [15:0] bridge_addr_a, bridge_addr_b;
  logic [31:0] bridge_wdata_a, bridge_wdata_b;

  // reset synchronizer as in top_reset
  dpd_sync u_hclk_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hclk_rst_n)
  );

  top_ahb u_rtl (
    .hclk, .hclk_rst_n, .dpd_rst_hclk_n, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready,
    .hreadyout    (hreadyout_a),
    .hresp        (hresp_a),
    .hrdata       (hrdata_a),
    .bridge_req   (bridge_req_a),
    .bridge_write (bridge_write_a),
    .bridge_addr  (bridge_addr_a),
    .bridge_wdata (bridge_wdata_a),
    .bridge_ack, .bridge_rdata, .bridge_done
  );

  top_ahb_mutant u_mutant (
    .hclk, .hclk_rst_n, .dpd_rst_hclk_n, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready,
    .hreadyout    (hreadyout_b),
    .hresp        (hresp_b),
    .hrdata       (hrdata_b),
    .bridge_req   (bridge_req_b),
    .bridge_write (bridge_write_b),
    .bridge_addr  (bridge_addr_b),
    .bridge_wdata (bridge_wdata_b),
    .bridge_ack, .bridge_rdata, .bridge_done
  );

  logic [2:0] cycle = 3'd0;
  logic       data_phase = 1'b0;

  always_ff @(posedge hclk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
    if (hready) begin
      data_phase <= hsel && htrans[1];
    end
  end

  // both copies power up in the same state
  always_comb begin
    if (cycle == 3'd0) begin
      assume (u_rtl.state == u_mutant.state);
      assume (u_rtl.hreadyout == u_mutant.hreadyout);
      assume (u_rtl.hresp == u_mutant.hresp);
      assume (u_rtl.hrdata == u_mutant.hrdata);
      assume (u_rtl.bridge_req == u_mutant.bridge_req);
      assume (u_rtl.bridge_write == u_mutant.bridge_write);
      assume (u_rtl.bridge_addr == u_mutant.bridge_addr);
      assume (u_rtl.bridge_wdata == u_mutant.bridge_wdata);
      assume (u_rtl.ack_seen == u_mutant.ack_seen);
      assume (u_rtl.ready == u_mutant.ready);
      assume (u_rtl.u_ack_sync.stage_first == u_mutant.u_ack_sync.stage_first);
      assume (u_rtl.u_ack_sync.q == u_mutant.u_ack_sync.q);
      assume (u_rtl.u_done_sync.stage_first == u_mutant.u_done_sync.stage_first);
      assume (u_rtl.u_done_sync.q == u_mutant.u_done_sync.q);
    end
  end

  always_comb begin
    // interface, reset behaviour: hresetn is low for at least 4 hclk cycles
    if (cycle < 3'd4) assume (!hresetn);
    // AHB-Lite reset: a master drives IDLE on htrans while hresetn is low
    if (!hresetn) assume (htrans == 2'b00);
    // AHB-Lite: in this slave's data phase, hready is its own hreadyout
    if (data_phase) assume (hready == hreadyout_a);
  end

  always_comb begin
    assert (hreadyout_a == hreadyout_b);
    assert (hresp_a == hresp_b);
    assert (hrdata_a == hrdata_b);
    assert (bridge_req_a == bridge_req_b);
    assert (bridge_write_a == bridge_write_b);
    assert (bridge_addr_a == bridge_addr_b);
    assert (bridge_wdata_a == bridge_wdata_b);
  end

endmodule
