module dpd_clock_enable
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_q,
  input  logic                   tdd_q,
  input  logic                   req_q,
  input  logic                   ack_q,
  input  logic                   switch_q,
  input  logic                   busy,
  input  logic                   capture_active,
  input  logic                   in_valid_q,
  input  logic [DELAY_WIDTH-1:0] delay,
  input  logic                   scan_en,
  output logic                   clock_on,
  output logic                   gated_clk
);

  logic [2:0]             hold;
  logic                   tdd_previous;
  logic [DRAIN_WIDTH-1:0] drain;
  logic                   tdd_fall;

  assign tdd_fall = tdd_previous & !tdd_q;

  // reset hold
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hold <= 3'(HOLD_CYCLES);
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  // drain after the last sample or the end of the slot
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tdd_previous <= 1'b0;
      drain <= '0;
    end else begin
      tdd_previous <= tdd_q;
      if (in_valid_q || tdd_fall) begin
        drain <= DRAIN_WIDTH'(delay) + DRAIN_WIDTH'(DRAIN_EXTRA);
      end else if (drain != '0) begin
        drain <= drain - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    clock_on <= !rst_q | (hold != 3'd0) | tdd_q | req_q | ack_q | switch_q | busy | capture_active | (drain != '0);
  end

  dpd_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
