module top_spine (
  input  logic        dpd_clk,
  input  logic        rst_n,
  input  logic        clock_on,
  input  logic        scan_en,
  input  logic        din_valid,
  input  logic [15:0] din_i,
  input  logic [15:0] din_q,
  output logic        in_valid,
  output logic [15:0] in_i,
  output logic [15:0] in_q,
  input  logic        out_valid,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  output logic        dout_valid,
  output logic [15:0] dout_i,
  output logic [15:0] dout_q,
  input  logic        feed_valid,
  input  logic [13:0] feed_i,
  input  logic [13:0] feed_q,
  output logic        fb_valid,
  output logic [13:0] fb_i,
  output logic [13:0] fb_q,
  input  logic        tdd_pin,
  output logic        tdd_tx_on
);

  logic spine_clk;

  // same enable as the partition root gate
  dpd_clock_gate u_gate (
    .clk         (dpd_clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  // west sample register
  always_ff @(posedge spine_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= din_valid;
    end
  end

  always_ff @(posedge spine_clk) begin
    in_i <= din_i;
    in_q <= din_q;
  end

  // east sample register, zero in reset so that dout stays 0 without valid
  always_ff @(posedge spine_clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_i <= '0;
      dout_q <= '0;
    end else begin
      dout_valid <= out_valid;
      dout_i <= out_i;
      dout_q <= out_q;
    end
  end

  // feedback spine register
  always_ff @(posedge spine_clk) begin
    if (!rst_n) begin
      fb_valid <= 1'b0;
    end else begin
      fb_valid <= feed_valid;
    end
  end

  always_ff @(posedge spine_clk) begin
    fb_i <= feed_i;
    fb_q <= feed_q;
  end

  // tdd register at the south pins, never gated
  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      tdd_tx_on <= 1'b0;
    end else begin
      tdd_tx_on <= tdd_pin;
    end
  end

endmodule
