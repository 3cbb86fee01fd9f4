module top_reset (
  input  logic dpd_clk,
  input  logic hclk,
  input  logic dpd_rst_n,
  input  logic hresetn,
  output logic dpd_sync_n,
  output logic chain_rst_n,
  output logic port_rst_n,
  output logic beam_ready,
  output logic hclk_rst_n,
  output logic dpd_rst_hclk_n,
  output logic hclk_rst_dpd_n
);

  logic [2:0] pipeline;

  // each reset in its own domain
  dpd_sync u_dpd_sync (
    .clk (dpd_clk),
    .d   (dpd_rst_n),
    .q   (dpd_sync_n)
  );

  dpd_sync u_hclk_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hclk_rst_n)
  );

  // each reset in the other domain, for the bridge
  dpd_sync u_dpd_in_hclk (
    .clk (hclk),
    .d   (dpd_rst_n),
    .q   (dpd_rst_hclk_n)
  );

  dpd_sync u_hclk_in_dpd (
    .clk (dpd_clk),
    .d   (hresetn),
    .q   (hclk_rst_dpd_n)
  );

  // pipeline to the partitions
  always_ff @(posedge dpd_clk) begin
    pipeline <= {pipeline[1:0], dpd_sync_n};
  end

  assign chain_rst_n = pipeline[2];

  // the port logic and beam_ready take the last stage once more, so that they
  // leave reset on the same edge as the partitions' own pin register of rst_n.
  always_ff @(posedge dpd_clk) begin
    port_rst_n <= pipeline[2];
    beam_ready <= pipeline[2];
  end

endmodule
